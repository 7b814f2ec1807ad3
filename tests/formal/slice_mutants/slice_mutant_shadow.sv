// Induction over the slice control for mutants 95 and 102, whose registers load in every cycle.
//
// The install's set register is read only by the S0 arbiter's SRAM address in install write cycles,
// and installing_entry only by the replay load and the entry state update in those cycles. A mutant
// register that equals the RTL's in every install write cycle therefore changes no output.
module slice_mutant_shadow
  import erc_pkg::*;
#(
  parameter int CHECK = 0               // the invariant asserted by this run
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req0_valid,
  input  logic [HASH_W-1:0]     req0_hash,
  input  logic [TAG_W-1:0]      req0_tag,
  input  logic                  req0_error,
  input  logic                  req0_wide,
  input  logic [1:0]            req0_length,
  input  logic [ROW_ADDR_W-1:0] req0_addr,
  input  logic                  req1_valid,
  input  logic [HASH_W-1:0]     req1_hash,
  input  logic [TAG_W-1:0]      req1_tag,
  input  logic                  req1_error,
  input  logic                  req1_wide,
  input  logic [1:0]            req1_length,
  input  logic [ROW_ADDR_W-1:0] req1_addr,
  input  logic [127:0]          tag_read_data,
  input  logic [127:0]          meta_read_data,
  input  logic                  row_done,
  input  logic                  miss_credit,
  input  logic                  fill_valid,
  input  logic [255:0]          fill_data,
  input  logic                  fill_error,
  input  logic                  flush_start
);

  logic                  req0_credit;
  logic                  req1_credit;
  logic [SET_W-1:0]      sram_address;
  logic                  tag_enable;
  logic                  tag_write;
  logic [127:0]          tag_write_data;
  logic                  meta_enable;
  logic                  meta_write;
  logic [127:0]          meta_write_data;
  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [511:0]          bank_write_data;
  logic                  s1_capture;
  logic                  s2_write;
  logic                  s2_error;
  logic [1:0]            s2_start;
  logic [1:0]            s2_way;
  logic                  s2_wide;
  logic [1:0]            s2_length;
  logic [TAG_W-1:0]      s2_tag;
  logic                  s2_port;
  logic                  miss_valid;
  logic [ROW_ADDR_W-1:0] miss_addr;
  logic [1:0]            miss_beats;
  logic [1:0]            fill_credit;
  logic                  idle;
  logic                  sweeping;
  logic                  stat_hit;
  logic                  stat_miss;

  erc_slice_control u_control (
    .clk, .rst_n, .scan_en(1'b0),
    .req0_valid, .req0_hash, .req0_tag, .req0_error, .req0_wide, .req0_length, .req0_addr, .req0_credit,
    .req1_valid, .req1_hash, .req1_tag, .req1_error, .req1_wide, .req1_length, .req1_addr, .req1_credit,
    .sram_address, .tag_enable, .tag_write, .tag_write_data, .tag_read_data,
    .meta_enable, .meta_write, .meta_write_data, .meta_read_data,
    .bank_enable, .bank_write, .bank_write_data,
    .s1_capture, .s2_write, .s2_error, .s2_start, .s2_way, .s2_wide, .s2_length, .s2_tag, .s2_port, .row_done,
    .miss_valid, .miss_addr, .miss_beats, .miss_credit,
    .fill_valid, .fill_data, .fill_error, .fill_credit,
    .flush_start, .idle, .sweeping, .stat_hit, .stat_miss
  );

  // RESET
  // The first clk edge is a reset edge. Every register starts free, and rst_n is free afterwards.
  logic started;
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // FILL BEATS
  // The top delivers a slice only the beats of rows that the slice has requested, and its read port
  // resets with rst_n, so no beat arrives while every row sent has all its beats. Without this a fill
  // can name a free entry, whose hash or order slot a new lookup may overwrite just before the
  // install grant.
  always_comb begin
    if (fill_valid) begin
      assume (started && rst_n);
      assume (u_control.u_miss_table.fill_pointer != u_control.u_miss_table.send_pointer);
    end
  end

  // MUTANT REGISTERS
  logic [SET_W-1:0]             mutant_set;              // mutant 95
  logic [$clog2(ENTRIES)-1:0]   mutant_installing_entry; // mutant 102
  always_ff @(posedge clk) begin
    mutant_set <= u_control.install_head_set;
    mutant_installing_entry <= u_control.u_miss_table.head_entry;
  end

  // INVARIANTS
  // The entries between the install and allocate pointers are distinct and in the state their
  // pointer says, a ready install head is the entry at the install pointer, and the entry being
  // installed stays INSTALLING until its write. With these, each mutant register equals the RTL's in
  // the two cycles after a grant.
  localparam int CHECKS = 21;             // one sby task each
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] SENT = 3'd2;
  localparam logic [2:0] FILLED = 3'd3;
  localparam logic [2:0] INSTALLING = 3'd4;
  localparam logic [2:0] REPLAY = 3'd5;

  logic [3:0] filled;                   // pointer distances from the install pointer
  logic [3:0] sent;
  logic [3:0] allocated;
  logic [2:0] install_slot;
  logic       head_held;                // a ready head that no grant has taken yet
  logic       computing;
  logic       writing;
  assign filled = u_control.u_miss_table.fill_pointer - u_control.u_miss_table.install_pointer;
  assign sent = u_control.u_miss_table.send_pointer - u_control.u_miss_table.install_pointer;
  assign allocated = u_control.u_miss_table.allocate_pointer - u_control.u_miss_table.install_pointer;
  assign install_slot = u_control.u_miss_table.install_pointer[2:0];

  logic [3:0] slot_offset [ENTRIES];    // a slot's place after the install pointer
  always_comb begin
    for (int s = 0; s < ENTRIES; s++) begin
      slot_offset[s] = {1'b0, 3'(s) - install_slot};
    end
  end
  assign head_held = u_control.u_miss_table.head_ready & ~u_control.u_install.compute_stage;
  assign computing = u_control.u_install.compute_stage;
  assign writing = u_control.u_install.write_stage;

  logic [CHECKS-1:0] invariant;
  always_comb begin
    invariant = '1;

    // Pointers and slots
    invariant[0] = filled <= sent && sent <= allocated && allocated <= 4'd8;
    for (int s = 0; s < ENTRIES; s++) begin
      if (slot_offset[s] < filled) begin
        invariant[1+s] = u_control.u_miss_table.state[u_control.u_miss_table.order[s]] == FILLED;
      end else if (slot_offset[s] < sent) begin
        invariant[1+s] = u_control.u_miss_table.state[u_control.u_miss_table.order[s]] == SENT;
      end else if (slot_offset[s] < allocated) begin
        invariant[1+s] = u_control.u_miss_table.state[u_control.u_miss_table.order[s]] == PENDING;
      end
      for (int r = 0; r < s; r++) begin
        if (slot_offset[s] < allocated && slot_offset[r] < allocated) begin
          invariant[9] &= u_control.u_miss_table.order[s] != u_control.u_miss_table.order[r];
        end
      end
    end

    // Install head and sequence
    invariant[10] = !(computing && writing);
    if (head_held) begin
      invariant[11] = filled != '0;
      invariant[12] = u_control.u_miss_table.head_entry == u_control.u_miss_table.order[install_slot];
      invariant[13] = !u_control.u_miss_table.errors[u_control.u_miss_table.head_entry];
      invariant[14] = u_control.install_head_set
                      == u_control.u_miss_table.hashes[u_control.u_miss_table.head_entry][SET_W-1:0];
    end
    if (computing) begin
      invariant[15] = u_control.u_miss_table.installing_entry == u_control.u_miss_table.head_entry;
      invariant[16] = u_control.u_install.set == u_control.install_head_set;
    end
    if (computing || writing) begin
      invariant[17] = u_control.u_miss_table.state[u_control.u_miss_table.installing_entry] == INSTALLING;
    end
    if (u_control.u_miss_table.replay_active) begin
      invariant[18] = u_control.u_miss_table.state[u_control.u_miss_table.replay_entry] == REPLAY;
    end

    // Mutants, read only in install write cycles
    if (writing) begin
      invariant[19] = mutant_set == u_control.u_install.set;
      invariant[20] = mutant_installing_entry == u_control.u_miss_table.installing_entry;
    end
  end

  // CHECK
  // Each run asserts one invariant and assumes all of them one cycle earlier. The conjunction is
  // inductive, but smtbmc with yices did not decide it as one assertion in 30 minutes, while each
  // invariant alone takes seconds. Assuming the earlier cycle is sound: in the first cycle in which
  // some invariant fails, all of them held in the cycle before, so the run that asserts it fails.
  logic held;
  always_ff @(posedge clk) held <= !started || &invariant;

  always_comb begin
    assume (held);
    if (started) assert (invariant[CHECK]);
  end

endmodule
