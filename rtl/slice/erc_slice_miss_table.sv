// Miss-merge table: entries with waiter lists, miss requests, fill tracking and waiter replay.
module erc_slice_miss_table
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // S1 LOOKUP
  input  logic                  s1_valid,
  input  logic [HASH_W-1:0]     s1_hash,
  input  logic [TAG_W-1:0]      s1_tag,
  input  logic                  s1_port,
  input  logic                  s1_wide,
  input  logic [1:0]            s1_length,
  input  logic [ROW_ADDR_W-1:0] s1_addr,
  output logic                  can_merge,      // the key's entry takes another waiter
  output logic                  set_busy,       // the set has a busy entry
  output logic                  free_available,
  input  logic                  merge,
  input  logic                  allocate,

  // MISS REQUEST
  output logic                  miss_valid,
  output logic [ROW_ADDR_W-1:0] miss_addr,
  output logic [1:0]            miss_beats,
  input  logic                  miss_credit,

  // FILL
  input  logic                  fill_valid,
  input  logic                  fill_error,

  // INSTALL
  output logic                  install_ready,
  output logic [SET_W-1:0]      install_set,
  output logic [WAY_TAG_W-1:0]  install_way_tag,
  output logic [1:0]            install_length,
  input  logic                  install_grant,  // install read issued
  input  logic                  install_idle,
  input  logic                  install_write,  // install write issued
  output logic                  retire,         // error row leaves the fill buffer
  output logic [1:0]            retire_beats,

  // REPLAY
  output logic                  replay_valid,
  output logic [HASH_W-1:0]     replay_hash,
  output logic [TAG_W-1:0]      replay_tag,
  output logic                  replay_port,
  output logic                  replay_error,
  output logic                  replay_wide,
  output logic [1:0]            replay_length,
  output logic [ROW_ADDR_W-1:0] replay_addr,
  output logic                  replay_last,
  input  logic                  replay_grant,

  output logic                  empty
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int POINTER_W = INDEX_W + 1;
  localparam int COUNT_W = $clog2(WAITERS + 1);
  localparam int WAITER_W = $clog2(WAITERS);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] SENT = 3'd2;
  localparam logic [2:0] FILLED = 3'd3;
  localparam logic [2:0] INSTALLING = 3'd4;
  localparam logic [2:0] REPLAY = 3'd5;

  // ENTRIES
  logic [ENTRIES-1:0][2:0]         state;
  logic [ENTRIES-1:0]              errors;                    // a fill beat had an error
  logic [ENTRIES-1:0][COUNT_W-1:0] waiter_counts;
  logic [HASH_W-1:0]               hashes [ENTRIES];
  logic [ROW_ADDR_W-1:0]           addrs [ENTRIES];
  logic                            wides [ENTRIES];
  logic [1:0]                      lengths [ENTRIES];
  logic [TAG_W-1:0]                waiter_tags [ENTRIES][WAITERS];
  logic                            waiter_ports [ENTRIES][WAITERS];

  // ALLOCATION ORDER
  // Misses are sent, filled and installed in allocation order, so one list of entry numbers with
  // a pointer per step replaces a queue per step.
  logic [ENTRIES-1:0][INDEX_W-1:0] order;
  logic [POINTER_W-1:0]            allocate_pointer;
  logic [POINTER_W-1:0]            send_pointer;
  logic [POINTER_W-1:0]            fill_pointer;
  logic [POINTER_W-1:0]            install_pointer;
  logic [1:0]                      fill_beat;       // beats of the oldest sent row received
  logic [1:0]                      miss_credits;
  logic [INDEX_W-1:0]              installing_entry;

  // INSTALL HEAD AND REPLAY REGISTERS
  // The S0 arbiter sees only these registers, so its grants and the SRAM address do not wait for a
  // search of the table.
  logic                            head_ready;      // oldest filled row is good, one cycle late
  logic [INDEX_W-1:0]              head_entry;
  logic                            replay_active;
  logic [INDEX_W-1:0]              replay_entry;
  logic [WAITER_W-1:0]             replay_index;    // next waiter of the replaying entry

  logic [ENTRIES-1:0]   busy;
  logic [ENTRIES-1:0]   set_match;
  logic [ENTRIES-1:0]   key_match;
  logic [ENTRIES-1:0]   takes_waiter;
  logic [ENTRIES-1:0]   free_select;
  logic [INDEX_W-1:0]   free_index;
  logic [ENTRIES-1:0]   replay_waiting;
  logic [INDEX_W-1:0]   replay_next;
  logic                 replay_free;

  logic                 send;
  logic [INDEX_W-1:0]   send_entry;
  logic [INDEX_W-1:0]   fill_entry;
  logic [1:0]           fill_row_beats;
  logic                 fill_last;
  logic                 install_pending;
  logic [INDEX_W-1:0]   install_entry;

  function automatic logic [1:0] row_beats(input logic [1:0] length);
    case (length)
      2'd0: return 2'd1;
      2'd3: return 2'd3;
      default: return 2'd2;
    endcase
  endfunction

  // TABLE MATCH
  // Computed from registers and the S1 lookup only, in parallel with the tag read.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      busy[e] = (state[e] != FREE);
      set_match[e] = busy[e] & (hashes[e][SET_W-1:0] == s1_hash[SET_W-1:0]);
      key_match[e] = set_match[e] & (hashes[e][HASH_W-1:SET_W] == s1_hash[HASH_W-1:SET_W]);
      takes_waiter[e] = key_match[e] & (state[e] != REPLAY) & (waiter_counts[e] != COUNT_W'(WAITERS));
    end
  end

  assign can_merge = |takes_waiter;
  assign set_busy = |set_match;
  assign free_available = ~&busy;
  assign empty = ~|busy;

  always_comb begin
    free_select = '0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_select = '0;
        free_select[e] = 1'b1;
        free_index = INDEX_W'(e);
      end
    end
  end

  // MISS REQUEST
  assign send_entry = order[send_pointer[INDEX_W-1:0]];
  assign send = (send_pointer != allocate_pointer) & (miss_credits != '0);

  always_ff @(posedge clk) begin
    if (send) begin
      miss_addr <= addrs[send_entry];
      miss_beats <= row_beats(lengths[send_entry]);
    end
  end

  // FILL TRACKING
  // Beats are counted against the row length, because a row split at a 4 KB boundary arrives as
  // two bursts.
  assign fill_entry = order[fill_pointer[INDEX_W-1:0]];
  assign fill_row_beats = row_beats(lengths[fill_entry]);
  assign fill_last = fill_valid & (fill_beat + 2'd1 == fill_row_beats);

  // INSTALL HEAD
  // The arbiter grants an install from registers that lag the table by one cycle. The head cannot
  // change in between without an install grant, which holds S0 for two more cycles, or a retire,
  // which leaves head_ready low.
  assign install_entry = order[install_pointer[INDEX_W-1:0]];
  assign install_pending = (install_pointer != fill_pointer);

  always_ff @(posedge clk) begin
    head_entry <= install_entry;
    install_set <= hashes[install_entry][SET_W-1:0];
    install_way_tag <= hashes[install_entry][HASH_W-1:SET_W];
    install_length <= lengths[install_entry];
  end

  assign install_ready = head_ready;

  // An errored row installs nothing: it leaves the fill buffer and its waiters replay as errors.
  // It waits for the install sequence to be idle so that one row's slots are freed per cycle.
  assign retire = install_pending & errors[install_entry] & install_idle;
  assign retire_beats = row_beats(lengths[install_entry]);

  // REPLAY
  // One entry replays at a time, one waiter per cycle. An entry is loaded on the edge it enters
  // REPLAY when the replay is free then, otherwise from a search of the table once it is free.
  always_comb begin
    replay_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      replay_waiting[e] = (state[e] == REPLAY) & ~(replay_active & (replay_entry == INDEX_W'(e)));
      if (replay_waiting[e]) begin
        replay_next = INDEX_W'(e);
      end
    end
  end

  assign replay_free = ~replay_active | (replay_grant & replay_last);

  assign replay_valid = replay_active;
  assign replay_hash = hashes[replay_entry];
  assign replay_tag = waiter_tags[replay_entry][replay_index];
  assign replay_port = waiter_ports[replay_entry][replay_index];
  assign replay_error = errors[replay_entry];
  assign replay_wide = wides[replay_entry];
  assign replay_length = lengths[replay_entry];
  assign replay_addr = addrs[replay_entry];
  assign replay_last = ({1'b0, replay_index} + 1'b1 == waiter_counts[replay_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      replay_active <= 1'b0;
      replay_index <= '0;
    end else begin
      head_ready <= install_pending & ~errors[install_entry];
      if (replay_free) begin
        replay_active <= install_write | retire | (|replay_waiting);
        replay_index <= '0;
      end else if (replay_grant) begin
        replay_index <= replay_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_free) begin
      if (install_write) begin
        replay_entry <= installing_entry;
      end else if (retire) begin
        replay_entry <= install_entry;
      end else begin
        replay_entry <= replay_next;
      end
    end
  end

  // ENTRY DATA
  // The S1 lookup is written into the lowest free entry and into the next waiter slot of its key's
  // entry before the decision is known. Only the state and counts below depend on the decision, so
  // the loop drives a few flops and not the whole table.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (s1_valid && free_select[e]) begin
        hashes[e] <= s1_hash;
        addrs[e] <= s1_addr;
        wides[e] <= s1_wide;
        lengths[e] <= s1_length;
        waiter_tags[e][0] <= s1_tag;
        waiter_ports[e][0] <= s1_port;
      end
      for (int k = 0; k < WAITERS; k++) begin
        if (s1_valid && key_match[e] && waiter_counts[e] == COUNT_W'(k)) begin
          waiter_tags[e][k] <= s1_tag;
          waiter_ports[e][k] <= s1_port;
        end
      end
    end
    if (s1_valid && free_available) begin
      order[allocate_pointer[INDEX_W-1:0]] <= free_index;
    end
    if (install_grant) begin
      installing_entry <= head_entry;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      errors <= '0;
      waiter_counts <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_select[e]) begin
          state[e] <= PENDING;
          errors[e] <= 1'b0;
          waiter_counts[e] <= COUNT_W'(1);
        end
        if (merge && takes_waiter[e]) begin
          waiter_counts[e] <= waiter_counts[e] + 1'b1;
        end
        if (send && send_entry == INDEX_W'(e)) begin
          state[e] <= SENT;
        end
        if (fill_valid && fill_error && fill_entry == INDEX_W'(e)) begin
          errors[e] <= 1'b1;
        end
        if (fill_last && fill_entry == INDEX_W'(e)) begin
          state[e] <= FILLED;
        end
        if (install_grant && head_entry == INDEX_W'(e)) begin
          state[e] <= INSTALLING;
        end
        if (retire && install_entry == INDEX_W'(e)) begin
          state[e] <= REPLAY;
        end
        if (install_write && installing_entry == INDEX_W'(e)) begin
          state[e] <= REPLAY;
        end
        if (replay_grant && replay_last && replay_entry == INDEX_W'(e)) begin
          state[e] <= FREE;
        end
      end
    end
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      send_pointer <= '0;
      fill_pointer <= '0;
      install_pointer <= '0;
      fill_beat <= '0;
      miss_credits <= 2'(MISS_CREDITS);
      miss_valid <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      if (send) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (fill_last) begin
        fill_pointer <= fill_pointer + 1'b1;
        fill_beat <= '0;
      end else if (fill_valid) begin
        fill_beat <= fill_beat + 1'b1;
      end
      if (install_grant || retire) begin
        install_pointer <= install_pointer + 1'b1;
      end
      miss_credits <= miss_credits - 2'(send) + 2'(miss_credit);
      miss_valid <= send;
    end
  end

endmodule
