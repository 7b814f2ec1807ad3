// Behavioural stand-in for the slice, for the top-level unit bench only.
module erc_slice
  import erc_pkg::*;
  import tb_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   req0_valid,
  input  logic [HASH_W-1:0]      req0_hash,
  input  logic [TAG_W-1:0]       req0_tag,
  input  logic                   req0_error,
  input  logic                   req0_wide,
  input  logic [1:0]             req0_length,
  input  logic [ROW_ADDR_W-1:0]  req0_addr,
  input  logic                   req0_spare,
  output logic                   req0_credit,
  input  logic                   req1_valid,
  input  logic [HASH_W-1:0]      req1_hash,
  input  logic [TAG_W-1:0]       req1_tag,
  input  logic                   req1_error,
  input  logic                   req1_wide,
  input  logic [1:0]             req1_length,
  input  logic [ROW_ADDR_W-1:0]  req1_addr,
  output logic                   req1_credit,

  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [RSP_DATA_W-1:0]  rsp_data,
  output logic [LANES-1:0]       rsp_keep,
  output logic [TAG_W-1:0]       rsp_tag,
  output logic                   rsp_port,
  output logic                   rsp_last,
  output logic                   rsp_err,

  output logic                   miss_valid,
  output logic [ROW_ADDR_W-1:0]  miss_addr,
  output logic [1:0]             miss_beats,
  input  logic                   miss_credit,

  input  logic                   fill_valid,
  input  logic [255:0]           fill_data,
  input  logic                   fill_error,
  output logic [1:0]             fill_credit,

  input  logic                   flush_start,
  output logic                   idle,
  output logic                   sweeping,
  output logic                   stat_hit,
  output logic                   stat_miss
);

  typedef struct packed {
    logic [HASH_W-1:0]     hash;
    logic [TAG_W-1:0]      tag;
    logic                  error;
    logic                  wide;
    logic [1:0]            length;
    logic [ROW_ADDR_W-1:0] addr;
    logic                  port;
  } request_t;

  typedef struct packed {
    request_t              request;
    logic                  hit;
    logic                  fill_failed;
  } response_t;

  typedef struct packed {
    request_t              request;
    logic [2:0]            entry;
  } waiter_t;

  logic        reset_n;
  logic        rsp_valid_q;
  request_t    queue0 [$];
  request_t    queue1 [$];
  response_t   responses [$];
  waiter_t     waiters [$];
  int          send_order [$];
  int          fill_order [$];
  bit          present [logic [HASH_W-1:0]];

  logic [7:0]              entry_busy;
  logic [HASH_W-1:0]       entry_hash [8];
  logic [ROW_ADDR_W-1:0]   entry_addr [8];
  logic [1:0]              entry_beats [8];
  logic [1:0]              entry_length [8];
  logic                    entry_failed [8];
  int                      entry_received [8];
  int                      entry_install_wait [8];
  logic [7:0]              entry_filled;

  int          miss_credits;
  int          fill_slots;
  int          sweep_left;
  bit          last_port;
  int          credits_to_return;
  bit          hit_pulse;
  bit          miss_pulse;
  int          my_index;

  initial begin
    my_index = slice_index();
  end

  erc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  assign scan_out = '0;

  // Like the real slice, the response valid is its register gated with the synchronized reset, so it
  // is low from the first edge at which the reset acts.
  assign rsp_valid = rsp_valid_q & reset_n;

  // RESET ENTRY
  // rst_n comes from the top's reset sequence, so the model's resets must act at exactly the clk
  // domain's edges.
  always @(posedge clk) begin
    if (checking && reset_n && domain_in_reset(clk_edge())) begin
      fail($sformatf("%m: reset released at clk edge %0d, where the clk domain's reset acts", clk_edge()));
    end
    if (checking && !reset_n && !domain_in_reset(clk_edge())) begin
      fail($sformatf("%m: reset acting at clk edge %0d, where the clk domain's reset does not", clk_edge()));
    end
  end

  function automatic request_t take_request(bit port);
    request_t r;
    if (port) begin
      r = queue1[0];
    end else begin
      r = queue0[0];
    end
    return r;
  endfunction

  // Tries to run one request through the model. Returns 0 when it has to wait for a free entry.
  function automatic bit process(request_t r);
    response_t rsp;
    waiter_t w;
    int free_entry;
    rsp.request = r;
    rsp.hit = 1'b0;
    rsp.fill_failed = 1'b0;
    if (r.error) begin
      responses.push_back(rsp);
      return 1'b1;
    end
    if (present.exists(r.hash)) begin
      rsp.hit = 1'b1;
      responses.push_back(rsp);
      hit_pulse = 1'b1;
      return 1'b1;
    end
    for (int e = 0; e < 8; e++) begin
      if (entry_busy[e] && entry_hash[e] == r.hash) begin
        if (entry_addr[e] != r.addr) begin
          fail($sformatf("%m: one key, two addresses %h %h", entry_addr[e], r.addr));
        end
        w.request = r;
        w.entry = 3'(e);
        waiters.push_back(w);
        miss_pulse = 1'b1;
        return 1'b1;
      end
    end
    free_entry = -1;
    for (int e = 7; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        free_entry = e;
      end
    end
    if (free_entry < 0) begin
      return 1'b0;
    end
    entry_busy[free_entry] = 1'b1;
    entry_filled[free_entry] = 1'b0;
    entry_hash[free_entry] = r.hash;
    entry_addr[free_entry] = r.addr;
    entry_beats[free_entry] = (r.length == 2'd0) ? 2'd1 : (r.length == 2'd3) ? 2'd3 : 2'd2;
    entry_length[free_entry] = r.length;
    entry_failed[free_entry] = 1'b0;
    entry_received[free_entry] = 0;
    send_order.push_back(free_entry);
    w.request = r;
    w.entry = 3'(free_entry);
    waiters.push_back(w);
    miss_pulse = 1'b1;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      queue0.delete();
      queue1.delete();
      responses.delete();
      waiters.delete();
      send_order.delete();
      fill_order.delete();
      present.delete();
      entry_busy = '0;
      entry_filled = '0;
      miss_credits = MISS_CREDITS;
      fill_slots = 0;
      sweep_left = sweep_cycles;
      last_port = 1'b1;
      credits_to_return = 0;
      req0_credit <= 1'b0;
      req1_credit <= 1'b0;
      rsp_valid_q <= 1'b0;
      miss_valid <= 1'b0;
      fill_credit <= 2'd0;
      idle <= 1'b0;
      sweeping <= 1'b0;
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      req0_credit <= 1'b0;
      req1_credit <= 1'b0;
      miss_valid <= 1'b0;
      fill_credit <= 2'd0;
      hit_pulse = 1'b0;
      miss_pulse = 1'b0;

      // INPUT QUEUES
      if (req0_valid) begin
        if (req0_spare !== 1'b0) begin
          fail($sformatf("%m: req0_spare is not low"));
        end
        queue0.push_back({req0_hash, req0_tag, req0_error, req0_wide, req0_length, req0_addr, 1'b0});
        if (queue0.size() > REQ_QUEUE_DEPTH) begin
          fail($sformatf("%m: port 0 input queue overflow"));
        end
      end
      if (req1_valid) begin
        queue1.push_back({req1_hash, req1_tag, req1_error, req1_wide, req1_length, req1_addr, 1'b1});
        if (queue1.size() > REQ_QUEUE_DEPTH) begin
          fail($sformatf("%m: port 1 input queue overflow"));
        end
      end

      // FLUSH
      if (flush_start) begin
        flush_seen[my_index]++;
        if (!idle || queue0.size() != 0 || queue1.size() != 0 || entry_busy != '0 || sweep_left != 0) begin
          fail($sformatf("%m: flush_start while not idle"));
        end
        present.delete();
        sweep_left = sweep_cycles;
      end

      // TAKE ONE REQUEST
      if (sweep_left != 0) begin
        sweep_left--;
      end else if (($urandom % 100) >= stall_percent[my_index]) begin
        bit port;
        bit have;
        have = 1'b1;
        if (queue0.size() != 0 && queue1.size() != 0) begin
          port = !last_port;
        end else if (queue0.size() != 0) begin
          port = 1'b0;
        end else if (queue1.size() != 0) begin
          port = 1'b1;
        end else begin
          have = 1'b0;
          port = 1'b0;
        end
        if (have && process(take_request(port))) begin
          last_port = port;
          if (port) begin
            void'(queue1.pop_front());
            req1_credit <= 1'b1;
          end else begin
            void'(queue0.pop_front());
            req0_credit <= 1'b1;
          end
        end
      end

      stat_hit <= hit_pulse;
      stat_miss <= miss_pulse;

      // MISS REQUESTS
      if (miss_credit) begin
        miss_credits++;
        if (miss_credits > MISS_CREDITS) begin
          fail($sformatf("%m: miss credit overflow"));
        end
      end
      if (send_order.size() != 0 && miss_credits != 0) begin
        int e;
        e = send_order.pop_front();
        miss_valid <= 1'b1;
        miss_addr <= entry_addr[e];
        miss_beats <= entry_beats[e];
        miss_credits--;
        fill_order.push_back(e);
        miss_rows[entry_length[e]]++;
        if (int'(entry_addr[e][6:0]) + int'(entry_beats[e]) > 128) begin
          crossing_rows[entry_length[e]]++;
          if (entry_addr[e][6:0] == 7'h7e) begin
            crossing_at_126++;
          end
        end
      end

      // FILL BEATS
      if (fill_valid) begin
        fill_beats_seen[my_index]++;
        if (fill_order.size() == 0) begin
          fail($sformatf("%m: fill beat with no miss sent"));
        end else begin
          int e;
          e = fill_order[0];
          if (fill_slots >= FILL_BEATS) begin
            fail($sformatf("%m: fill beat with no free slot"));
          end
          fill_slots++;
          if (fill_data !== beat_pattern(entry_addr[e] + 43'(entry_received[e]))) begin
            fail($sformatf("%m: fill beat %0d of row %h carries beat %h", entry_received[e], entry_addr[e],
                           fill_data[42:0]));
          end
          if (fill_error) begin
            entry_failed[e] = 1'b1;
          end
          entry_received[e]++;
          if (entry_received[e] == int'(entry_beats[e])) begin
            void'(fill_order.pop_front());
            entry_filled[e] = 1'b1;
            entry_install_wait[e] = (install_delay[my_index] == 0) ? 0 :
                                    int'($urandom % (install_delay[my_index] + 1));
          end
        end
      end

      // INSTALL
      for (int e = 0; e < 8; e++) begin
        if (entry_busy[e] && entry_filled[e]) begin
          if (entry_install_wait[e] != 0) begin
            entry_install_wait[e]--;
          end else if (credits_to_return == 0) begin
            waiter_t keep [$];
            keep.delete();
            credits_to_return = int'(entry_beats[e]);
            if (!entry_failed[e]) begin
              present[entry_hash[e]] = 1'b1;
            end
            foreach (waiters[i]) begin
              if (waiters[i].entry == 3'(e)) begin
                responses.push_back({waiters[i].request, 1'b0, entry_failed[e]});
              end else begin
                keep.push_back(waiters[i]);
              end
            end
            waiters = keep;
            entry_busy[e] = 1'b0;
            entry_filled[e] = 1'b0;
          end
        end
      end
      if (credits_to_return != 0) begin
        fill_credit <= 2'(credits_to_return);
        fill_slots -= credits_to_return;
        credits_to_return = 0;
      end

      // RESPONSE CHANNEL
      if (rsp_valid && rsp_ready) begin
        void'(responses.pop_front());
      end
      if (responses.size() != 0) begin
        response_t head;
        head = responses[0];
        rsp_valid_q <= 1'b1;
        rsp_data <= '0;
        rsp_data[HASH_W-1:0] <= head.request.hash;
        rsp_data[71:29] <= head.request.addr;
        rsp_data[72] <= head.request.wide;
        rsp_data[74:73] <= head.request.length;
        rsp_data[75] <= head.request.error;
        rsp_data[76] <= head.hit;
        rsp_data[77] <= head.fill_failed;
        rsp_keep <= '1;
        rsp_tag <= head.request.tag;
        rsp_port <= head.request.port;
        rsp_last <= 1'b1;
        rsp_err <= head.request.error | head.fill_failed;
      end else begin
        rsp_valid_q <= 1'b0;
      end

      sweeping <= (sweep_left != 0);
      idle <= (sweep_left == 0) && queue0.size() == 0 && queue1.size() == 0 && entry_busy == '0
              && !req0_valid && !req1_valid;
    end
  end

  // The slice number is not a port, so the model finds it from its instance name.
  function automatic int slice_index();
    string path;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] >= "0" && path[i] <= "7" && i > 0 && path[i-1] == "e") begin
        return int'(path[i] - "0");
      end
    end
    return 0;
  endfunction

endmodule
