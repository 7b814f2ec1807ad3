// Self-checking top-level testbench of the embedding row cache.
module erc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import erc_pkg::*;
  import erc_tb_pkg::*;

  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic clk_reset_ahead = 1'b0;            // the clk domain is in reset at the next edge
  longint cycle = 0;                       // clk rising edges so far
  longint ctrl_cycle = 0;                  // ctrl_clk rising edges so far
  longint watchdog_cycles = 100000;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;                           // +trace prints every handshake of the ports
  bit cycle_trace = 0;                     // +cycle_trace prints every port transfer as a "CYCLE" line

  // DUT PORTS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic lk_valid [2];
  logic lk_ready [2];
  logic [31:0] lk_key [2];
  logic [7:0] lk_tag [2];
  logic rsp_valid [SLICES];
  logic rsp_ready [SLICES];
  logic [RSP_DATA_W-1:0] rsp_data [SLICES];
  logic [LANES-1:0] rsp_keep [SLICES];
  logic [7:0] rsp_tag [SLICES];
  logic rsp_port [SLICES];
  logic rsp_last [SLICES];
  logic rsp_err [SLICES];
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [47:0] m_axi_araddr;
  logic [2:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [2:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  erc_top dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lk0_valid      (lk_valid[0]),
    .lk0_ready      (lk_ready[0]),
    .lk0_key        (lk_key[0]),
    .lk0_tag        (lk_tag[0]),
    .lk1_valid      (lk_valid[1]),
    .lk1_ready      (lk_ready[1]),
    .lk1_key        (lk_key[1]),
    .lk1_tag        (lk_tag[1]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_ready     (rsp_ready[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp0_keep      (rsp_keep[0]),
    .rsp0_tag       (rsp_tag[0]),
    .rsp0_port      (rsp_port[0]),
    .rsp0_last      (rsp_last[0]),
    .rsp0_err       (rsp_err[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_ready     (rsp_ready[1]),
    .rsp1_data      (rsp_data[1]),
    .rsp1_keep      (rsp_keep[1]),
    .rsp1_tag       (rsp_tag[1]),
    .rsp1_port      (rsp_port[1]),
    .rsp1_last      (rsp_last[1]),
    .rsp1_err       (rsp_err[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_ready     (rsp_ready[2]),
    .rsp2_data      (rsp_data[2]),
    .rsp2_keep      (rsp_keep[2]),
    .rsp2_tag       (rsp_tag[2]),
    .rsp2_port      (rsp_port[2]),
    .rsp2_last      (rsp_last[2]),
    .rsp2_err       (rsp_err[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_ready     (rsp_ready[3]),
    .rsp3_data      (rsp_data[3]),
    .rsp3_keep      (rsp_keep[3]),
    .rsp3_tag       (rsp_tag[3]),
    .rsp3_port      (rsp_port[3]),
    .rsp3_last      (rsp_last[3]),
    .rsp3_err       (rsp_err[3]),
    .rsp4_valid     (rsp_valid[4]),
    .rsp4_ready     (rsp_ready[4]),
    .rsp4_data      (rsp_data[4]),
    .rsp4_keep      (rsp_keep[4]),
    .rsp4_tag       (rsp_tag[4]),
    .rsp4_port      (rsp_port[4]),
    .rsp4_last      (rsp_last[4]),
    .rsp4_err       (rsp_err[4]),
    .rsp5_valid     (rsp_valid[5]),
    .rsp5_ready     (rsp_ready[5]),
    .rsp5_data      (rsp_data[5]),
    .rsp5_keep      (rsp_keep[5]),
    .rsp5_tag       (rsp_tag[5]),
    .rsp5_port      (rsp_port[5]),
    .rsp5_last      (rsp_last[5]),
    .rsp5_err       (rsp_err[5]),
    .rsp6_valid     (rsp_valid[6]),
    .rsp6_ready     (rsp_ready[6]),
    .rsp6_data      (rsp_data[6]),
    .rsp6_keep      (rsp_keep[6]),
    .rsp6_tag       (rsp_tag[6]),
    .rsp6_port      (rsp_port[6]),
    .rsp6_last      (rsp_last[6]),
    .rsp6_err       (rsp_err[6]),
    .rsp7_valid     (rsp_valid[7]),
    .rsp7_ready     (rsp_ready[7]),
    .rsp7_data      (rsp_data[7]),
    .rsp7_keep      (rsp_keep[7]),
    .rsp7_tag       (rsp_tag[7]),
    .rsp7_port      (rsp_port[7]),
    .rsp7_last      (rsp_last[7]),
    .rsp7_err       (rsp_err[7]),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  erc_tb_memory u_memory (
    .clk                (clk),
    .rst_n              (rst_n),
    .domain_reset_ahead (clk_reset_ahead),
    .cycle              (cycle),
    .arvalid            (m_axi_arvalid),
    .arready            (m_axi_arready),
    .araddr             (m_axi_araddr),
    .arid               (m_axi_arid),
    .arlen              (m_axi_arlen),
    .arsize             (m_axi_arsize),
    .arburst            (m_axi_arburst),
    .rvalid             (m_axi_rvalid),
    .rready             (m_axi_rready),
    .rdata              (m_axi_rdata),
    .rid                (m_axi_rid),
    .rresp              (m_axi_rresp),
    .rlast              (m_axi_rlast)
  );

  // CLOCK GENERATION
  // ctrl_clk toggles on every clk rising edge, so its rising edges fall on every second one.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  function automatic int random_below(input int bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (bound <= 1) begin
      return 0;
    end
    return int'(random_state[62:32] % 31'(bound));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // RESET SAMPLES
  // The ctrl_clk domain's synchronized reset follows its pin by two edges, so the logic is in reset
  // at an edge when the pin was low two edges before it. In test mode the synchronizers pass the
  // pin through, and the pin at the edge itself decides.
  logic [1:0] rst_samples = 2'b00;         // rst_n at the last two clk edges, bit 0 the latest
  logic [1:0] ctrl_rst_samples = 2'b00;    // ctrl_rst_n at the last two ctrl_clk edges
  bit clk_was_in_reset = 1;
  bit clk_reset_seen = 0;                  // the power-on reset has reached the clk domain
  longint last_clk_reset_cycle = 0;
  int clk_resets = 0;
  int ctrl_resets = 0;

  // CLK RESET SEQUENCE
  // The clk domain takes rst_n through a sequence stepped by ctrl_clk. With the pin first sampled
  // low at clk edge f and high again at edge h, c and d are the first ctrl_clk (even) edges at or
  // after f+2 and h+2. The AXI4-Lite readies are low from c+2 to d+4 and open again at d+6, and
  // the clk domain's synchronous resets act from c+5 to d+4. ARVALID is low from f to d+4. The
  // pin counts as high before power-on.
  typedef struct {
    longint fall;                          // f
    longint close;                         // c+2
    longint first;                         // c+5
    longint last;                          // d+4, FOREVER while the pin is low
  } clk_reset_t;

  clk_reset_t clk_reset_windows [$];
  logic rst_pin_before = 1'b1;             // rst_n at the last clk edge

  function automatic longint even_edge(input longint clk_edge);
    return clk_edge + (clk_edge % 2);
  endfunction

  localparam int SPAN_RESET = 0;
  localparam int SPAN_CLOSED = 1;
  localparam int SPAN_ARVALID_LOW = 2;

  function automatic int clk_reset_window(input longint clk_edge, input int span);
    longint start;
    foreach (clk_reset_windows[i]) begin
      start = span == SPAN_RESET ? clk_reset_windows[i].first
              : span == SPAN_CLOSED ? clk_reset_windows[i].close : clk_reset_windows[i].fall;
      if (clk_edge >= start && clk_edge <= clk_reset_windows[i].last) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit clk_domain_reset_at(input longint clk_edge);
    return clk_reset_window(clk_edge, SPAN_RESET) >= 0;
  endfunction

  function automatic bit axil_reopens_at(input longint clk_edge);
    if (clk_reset_window(clk_edge, SPAN_CLOSED) >= 0) begin
      return 0;
    end
    foreach (clk_reset_windows[i]) begin
      if (clk_edge == clk_reset_windows[i].last + 2) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The closed and reset spans start four or more edges after the samples that set them, so the
  // ctrl_clk block reads them race-free in the same time step.
  task automatic sample_clk_reset_pin();
    longint c;
    longint d;
    if (!test_mode && !rst_n && rst_pin_before) begin
      c = even_edge(cycle + 2);
      clk_reset_windows.push_back('{fall: cycle, close: c + 2, first: c + 5, last: FOREVER});
      if (clk_reset_windows.size() > 4) begin
        void'(clk_reset_windows.pop_front());
      end
    end
    if (rst_n && !rst_pin_before && clk_reset_windows.size() != 0
        && clk_reset_windows[clk_reset_windows.size() - 1].last == FOREVER) begin
      d = even_edge(cycle + 2);
      clk_reset_windows[clk_reset_windows.size() - 1].last = d + 4;
    end
    rst_pin_before = rst_n;
  endtask

  // SCOREBOARD STATE
  typedef struct {
    bit          busy;
    logic [31:0] key;
    int          slice;
    longint      accept_cycle;
  } lookup_t;

  typedef struct {
    descriptor_t value;
    longint      start;
    longint      finish;
  } history_t;

  lookup_t lookups [2][256];
  int outstanding_total = 0;
  int outstanding_slice [2][SLICES];
  longint accepted_total = 0;
  longint answered_total = 0;
  longint data_rows = 0;
  longint error_rows = 0;
  longint counted_lookups [SLICES];        // lookups that the hit and miss counters must show
  longint uncertain_lookups [SLICES];      // error answers that may or may not be counted
  history_t history [16][$];
  descriptor_t shadow_descriptor [16];
  bit shadow_known [16];                   // format and base known; a clk reset leaves only enable defined
  longint closed_since = 0;                // no lookup may be accepted from this cycle on; -1 when open

  // ACCEPT AND ANSWER LOGS
  typedef struct {
    logic [31:0] key;
    int          port;
    longint      cycle;
  } accept_t;

  typedef struct {
    logic [31:0] key;
    int          port;
    longint      first_cycle;                // handshake of the first beat
    bit          error;
  } answer_t;

  accept_t accept_log [$];
  answer_t answer_log [$];
  longint channel_beats [SLICES];

  // LOOKUP STIMULUS
  logic [31:0] lookup_queue [2][$];
  int valid_percent = 100;
  int slice_budget [SLICES];               // most lookups outstanding per port for a slice
  int next_tag [2];
  bit flush_watch = 0;
  longint flush_accepts [$];               // accept cycles while a flush is checked

  // RESPONSE MONITORS
  int ready_percent [SLICES];              // 100 always ready, 0 held low
  bit ready_in_reset = 0;
  bit row_open [SLICES];
  int row_port [SLICES];
  int row_tag [SLICES];
  int row_beat [SLICES];
  bit row_known [SLICES];
  int row_candidates [SLICES];
  descriptor_t candidate [SLICES][4];
  logic [31:0] candidate_elements [SLICES][4][128];
  int candidate_count [SLICES][4];
  bit candidate_live [SLICES][4];
  string candidate_why [SLICES][4];
  bit rsp_stalled [SLICES];
  logic [RSP_DATA_W+LANES+12-1:0] rsp_held [SLICES];
  logic [RSP_DATA_W+LANES+12-1:0] rsp_before [SLICES];
  bit reset_began_before = 0;              // the last edge was the first of a clk reset
  longint row_first_cycle [SLICES];

  // MEASUREMENT
  bit measure_latency = 0;
  longint worst_latency = 0;
  longint latency_samples = 0;
  bit window_open = 0;
  longint window_beats = 0;
  longint window_rows = 0;
  longint window_first = -1;
  longint window_last = -1;

  // AXI4-LITE MANAGER STATE
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          id;
  } axil_request_t;

  axil_request_t axil_queue [$];
  int axil_result [int];                   // 0 pending, 1 done, 2 lost in a reset
  longint axil_accepted_at [int];          // clk cycle at which the request was accepted whole
  longint axil_answered_at [int];          // clk cycle of its response
  logic [31:0] axil_value [int];
  int axil_next_id = 0;
  bit axil_active = 0;
  axil_request_t axil_current;
  bit axil_aw_done = 0;
  bit axil_w_done = 0;
  bit axil_ar_done = 0;
  int axil_aw_delay = 0;
  int axil_w_delay = 0;
  longint axil_accept_cycle = -1;          // clk cycle at which the current transfer was accepted whole
  int bready_percent = 100;
  int rready_percent = 100;
  bit axil_hold_in_reset = 0;
  bit axil_skew = 0;
  int pending_history_table = -1;

  // A second slot lets a read be offered while a write is in progress.
  bit axil_overlap = 0;
  bit axil_read_active = 0;
  axil_request_t axil_read_current;
  bit axil_read_ar_done = 0;

  // AXI4-LITE PORT MONITOR
  bit axil_address_held = 0;               // AW taken and its B not yet
  bit axil_data_held = 0;                  // W taken and its B not yet
  bit axil_read_held = 0;                  // AR taken and its R not yet
  bit bvalid_waiting = 0;                  // BVALID high without BREADY at the last edge
  bit rvalid_waiting = 0;
  bit ctrl_was_in_reset = 1;

  // INITIAL VALUES
  initial begin
    for (int p = 0; p < 2; p++) begin
      lk_valid[p] = 1'b0;
      lk_key[p] = '0;
      lk_tag[p] = '0;
      next_tag[p] = 0;
      for (int t = 0; t < 256; t++) begin
        lookups[p][t].busy = 0;
        lookups[p][t].key = '0;
        lookups[p][t].slice = 0;
        lookups[p][t].accept_cycle = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        outstanding_slice[p][s] = 0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      rsp_ready[s] = 1'b0;
      ready_percent[s] = 100;
      slice_budget[s] = 1000;
      row_open[s] = 0;
      row_port[s] = 0;
      row_tag[s] = 0;
      row_beat[s] = 0;
      row_known[s] = 0;
      row_candidates[s] = 0;
      rsp_stalled[s] = 0;
      rsp_held[s] = '0;
      rsp_before[s] = '0;
      counted_lookups[s] = 0;
      uncertain_lookups[s] = 0;
      channel_beats[s] = 0;
      row_first_cycle[s] = 0;
    end
    for (int t = 0; t < 16; t++) begin
      shadow_descriptor[t] = '0;
      shadow_known[t] = 1;
      history[t].push_back('{value: '0, start: 0, finish: FOREVER});
    end
    axil_current = '{write: 0, address: '0, data: '0, strobe: '0, id: 0};
  end

  // ===========================================================================================
  // REFERENCE HELPERS
  // ===========================================================================================

  function automatic int allowed_descriptors(input int table_id, input longint accepted, input longint now,
                                             output descriptor_t list [4]);
    int count;
    bit seen;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      list[i] = '0;
    end
    foreach (history[table_id][i]) begin
      if (history[table_id][i].start <= now && history[table_id][i].finish >= accepted) begin
        seen = 0;
        for (int j = 0; j < count; j++) begin
          if (list[j] == history[table_id][i].value
              || (!list[j].enable && !history[table_id][i].value.enable)) begin
            seen = 1;
          end
        end
        if (!seen && count < 4) begin
          list[count] = history[table_id][i].value;
          count++;
        end
      end
    end
    return count;
  endfunction

  // An error beat is explained by a fetch of the row that ended in an error response, issued before
  // the answer, provided the lookup was accepted before the row's next fetch began.
  function automatic bit fetch_error_explains(input logic [31:0] key, input int slice, input descriptor_t descriptor,
                                              input longint accepted, input longint now);
    logic [47:0] row;
    int beats;
    bit crosses;
    bit found;
    int index;
    int half;
    bit errored;
    longint next_fetch;
    row = row_address(descriptor, key);
    beats = row_beats(descriptor.length);
    crosses = int'(row[11:0]) + beats * 32 > 4096;
    found = 0;
    for (int k = 0; k < burst_by_id[slice].size(); k++) begin
      index = burst_by_id[slice][k];
      if (burst_log[index].address == row && burst_log[index].accept_cycle < now) begin
        errored = burst_log[index].error;
        half = -1;
        if (crosses && k + 1 < burst_by_id[slice].size()) begin
          half = burst_by_id[slice][k + 1];
          errored = errored || burst_log[half].error;
        end
        if (errored) begin
          next_fetch = FOREVER;
          for (int m = k + 1; m < burst_by_id[slice].size(); m++) begin
            if (burst_log[burst_by_id[slice][m]].address == row) begin
              next_fetch = burst_log[burst_by_id[slice][m]].accept_cycle;
              break;
            end
          end
          if (accepted < next_fetch) begin
            found = 1;
            burst_log[index].error_answered = 1;
            if (half >= 0) begin
              burst_log[half].error_answered = 1;
            end
          end
        end
      end
    end
    return found;
  endfunction

  // Every burst must be the whole row of a lookup still waiting in that slice, or one of the two
  // bursts of such a row that crosses 4 KB, the first ending at the boundary.
  function automatic bit burst_has_owner(input logic [47:0] address, input int beats, input int slice);
    descriptor_t list [4];
    int count;
    logic [47:0] row;
    int row_length;
    int first;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        if (lookups[p][t].busy && lookups[p][t].slice == slice) begin
          count = allowed_descriptors(int'(lookups[p][t].key[31:28]), lookups[p][t].accept_cycle, cycle, list);
          for (int c = 0; c < count; c++) begin
            if (list[c].enable) begin
              row = row_address(list[c], lookups[p][t].key);
              row_length = row_beats(list[c].length);
              first = int'(row[11:0]) + row_length * 32 > 4096 ? (4096 - int'(row[11:0])) / 32 : row_length;
              if (address == row && beats == first) begin
                return 1;
              end
              if (first < row_length && address == row + 48'(first * 32) && beats == row_length - first) begin
                return 1;
              end
            end
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic string describe_lookup(input int port, input int tag);
    return $sformatf("port %0d tag %0d key %h (table %0d, slice %0d, accepted at %0d)", port, tag,
                     lookups[port][tag].key, lookups[port][tag].key[31:28], lookups[port][tag].slice,
                     lookups[port][tag].accept_cycle);
  endfunction

  // ===========================================================================================
  // CLK DOMAIN: CHECKS, MONITORS AND DRIVERS
  // ===========================================================================================

  task automatic clear_after_reset();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        lookups[p][t].busy = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        outstanding_slice[p][s] = 0;
      end
    end
    outstanding_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      row_open[s] = 0;
      counted_lookups[s] = 0;
      uncertain_lookups[s] = 0;
    end
  endtask

  task automatic record_clk_reset();
    descriptor_t cleared;
    clk_resets++;
    last_clk_reset_cycle = cycle;
    for (int t = 0; t < 16; t++) begin
      history[t][history[t].size() - 1].finish = cycle;
      if (pending_history_table == t && history[t].size() > 1) begin
        history[t][history[t].size() - 2].finish = cycle;
      end
      cleared = shadow_descriptor[t];
      cleared.enable = 0;
      shadow_descriptor[t] = cleared;
      shadow_known[t] = 0;
      history[t].push_back('{value: cleared, start: cycle, finish: FOREVER});
    end
    pending_history_table = -1;
    closed_since = cycle;
  endtask

  task automatic open_row(input int s);
    descriptor_t list [4];
    int count;
    int port;
    int tag;
    bit disabled_option;
    bit fetch_option;
    bit enabled_option;
    port = int'(rsp_port[s]);
    tag = int'(rsp_tag[s]);
    row_open[s] = 1;
    row_port[s] = port;
    row_tag[s] = tag;
    row_first_cycle[s] = cycle;
    row_beat[s] = 0;
    row_known[s] = 0;
    row_candidates[s] = 0;
    if (!lookups[port][tag].busy) begin
      fail($sformatf("channel %0d: row for port %0d tag %0d, which has no lookup outstanding", s, port, tag));
      return;
    end
    if (lookups[port][tag].slice != s) begin
      fail($sformatf("channel %0d: row for %s, which belongs to channel %0d", s, describe_lookup(port, tag),
                     lookups[port][tag].slice));
      return;
    end
    row_known[s] = 1;
    if (measure_latency) begin
      if (cycle - lookups[port][tag].accept_cycle > worst_latency) begin
        worst_latency = cycle - lookups[port][tag].accept_cycle;
      end
      latency_samples++;
    end
    count = allowed_descriptors(int'(lookups[port][tag].key[31:28]), lookups[port][tag].accept_cycle, cycle, list);

    // error beat
    if (rsp_err[s]) begin
      disabled_option = 0;
      fetch_option = 0;
      enabled_option = 0;
      for (int c = 0; c < count; c++) begin
        if (!list[c].enable) begin
          disabled_option = 1;
        end else begin
          enabled_option = 1;
          if (fetch_error_explains(lookups[port][tag].key, s, list[c], lookups[port][tag].accept_cycle, cycle)) begin
            fetch_option = 1;
          end
        end
      end
      if (!rsp_last[s] || rsp_keep[s] != '0) begin
        fail($sformatf("channel %0d: error beat for %s with last %0d keep %b", s, describe_lookup(port, tag),
                       rsp_last[s], rsp_keep[s]));
      end
      if (!disabled_option && !fetch_option) begin
        fail($sformatf("channel %0d: error beat for %s, but its table is enabled and no fetch of its row failed",
                       s, describe_lookup(port, tag)));
      end
      if (fetch_option && !disabled_option) begin
        counted_lookups[s]++;
      end else if (fetch_option || enabled_option) begin
        uncertain_lookups[s]++;
      end
      return;
    end

    // data row
    for (int c = 0; c < count; c++) begin
      if (list[c].enable) begin
        candidate[s][row_candidates[s]] = list[c];
        expected_row(list[c], lookups[port][tag].key, candidate_elements[s][row_candidates[s]],
                     candidate_count[s][row_candidates[s]]);
        candidate_live[s][row_candidates[s]] = 1;
        candidate_why[s][row_candidates[s]] = "";
        row_candidates[s]++;
      end
    end
    if (row_candidates[s] == 0) begin
      fail($sformatf("channel %0d: data row for %s, whose table is disabled", s, describe_lookup(port, tag)));
      row_known[s] = 0;
    end
  endtask

  task automatic check_beat(input int s);
    int beats;
    int valid_lanes;
    bit last_expected;
    logic [LANES-1:0] keep_expected;
    int element;
    logic [31:0] got;
    bit any_live;
    for (int c = 0; c < row_candidates[s]; c++) begin
      if (candidate_live[s][c]) begin
        beats = (candidate_count[s][c] + LANES - 1) / LANES;
        if (row_beat[s] >= beats) begin
          candidate_live[s][c] = 0;
          candidate_why[s][c] = $sformatf("beat %0d of a row of %0d beats", row_beat[s], beats);
          continue;
        end
        last_expected = row_beat[s] == beats - 1;
        valid_lanes = last_expected ? candidate_count[s][c] - row_beat[s] * LANES : LANES;
        keep_expected = LANES'((64'd1 << valid_lanes) - 64'd1);
        if (rsp_last[s] != last_expected) begin
          candidate_live[s][c] = 0;
          candidate_why[s][c] = $sformatf("last %0d on beat %0d of %0d", rsp_last[s], row_beat[s], beats);
          continue;
        end
        if (rsp_keep[s] != keep_expected) begin
          candidate_live[s][c] = 0;
          candidate_why[s][c] = $sformatf("keep %b on beat %0d, expected %b", rsp_keep[s], row_beat[s], keep_expected);
          continue;
        end
        for (int lane = 0; lane < valid_lanes; lane++) begin
          element = row_beat[s] * LANES + lane;
          got = rsp_data[s][32 * lane +: 32];
          if (got != candidate_elements[s][c][element]) begin
            candidate_live[s][c] = 0;
            candidate_why[s][c] = $sformatf("element %0d is %h, expected %h (row %h, %0s %0d bytes)", element, got,
                                            candidate_elements[s][c][element], row_address(candidate[s][c],
                                            lookups[row_port[s]][row_tag[s]].key), candidate[s][c].wide ? "8-bit" : "4-bit",
                                            value_bytes(candidate[s][c].length));
            break;
          end
        end
      end
    end
    any_live = 0;
    for (int c = 0; c < row_candidates[s]; c++) begin
      any_live = any_live || candidate_live[s][c];
    end
    if (!any_live) begin
      fail($sformatf("channel %0d: %s: %s", s, describe_lookup(row_port[s], row_tag[s]), candidate_why[s][0]));
      row_known[s] = 0;
    end
  endtask

  task automatic close_row(input int s, input bit was_error);
    int port;
    int tag;
    port = row_port[s];
    tag = row_tag[s];
    row_open[s] = 0;
    if (lookups[port][tag].busy && lookups[port][tag].slice == s) begin
      lookups[port][tag].busy = 0;
      outstanding_total--;
      outstanding_slice[port][s]--;
      answered_total++;
      answer_log.push_back('{key: lookups[port][tag].key, port: port, first_cycle: row_first_cycle[s], error: was_error});
      if (was_error) begin
        error_rows++;
      end else begin
        data_rows++;
        if (row_known[s]) begin
          counted_lookups[s]++;
        end
      end
    end
    if (window_open) begin
      window_rows++;
    end
  endtask

  task automatic trace_clk_edge(input bit clk_in_reset);
    if (rst_samples[0] != rst_n) begin
      $display("trace %0d: rst_n sampled %0d", cycle, rst_n);
    end
    for (int p = 0; p < 2; p++) begin
      if (lk_valid[p] && lk_ready[p]) begin
        $display("trace %0d: port %0d accepts key %h tag %0d (slice %0d)%s", cycle, p, lk_key[p], lk_tag[p],
                 key_slice(lk_key[p]), clk_in_reset ? " IN RESET" : "");
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rsp_valid[s] && rsp_ready[s]) begin
        $display("trace %0d: channel %0d beat port %0d tag %0d last %0d err %0d", cycle, s, rsp_port[s], rsp_tag[s],
                 rsp_last[s], rsp_err[s]);
      end
    end
    if (m_axi_arvalid && m_axi_arready) begin
      $display("trace %0d: AR %h len %0d id %0d", cycle, m_axi_araddr, m_axi_arlen, m_axi_arid);
    end
    if (m_axi_rvalid && m_axi_rready) begin
      $display("trace %0d: R id %0d resp %0d last %0d", cycle, m_axi_rid, m_axi_rresp, m_axi_rlast);
    end
  endtask

  // CYCLE TRACE
  // Lines carry the clk edge, so the reader sorts them and the order of the two clock blocks inside
  // one time step does not matter. Lanes outside keep and error beats carry no data.
  task automatic write_cycle_trace();
    logic [RSP_DATA_W-1:0] data;

    for (int p = 0; p < 2; p++) begin
      if (lk_valid[p] && lk_ready[p]) begin
        $display("CYCLE %0d lookup%0d key %h tag %h", cycle, p, lk_key[p], lk_tag[p]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rsp_valid[s] && rsp_ready[s]) begin
        data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (rsp_keep[s][lane] && !rsp_err[s]) begin
            data[32 * lane +: 32] = rsp_data[s][32 * lane +: 32];
          end
        end
        $display("CYCLE %0d response%0d port %0d tag %h last %0d err %0d keep %b data %h", cycle, s,
                  rsp_port[s], rsp_tag[s], rsp_last[s], rsp_err[s], rsp_keep[s], data);
      end
    end
    if (m_axi_arvalid && m_axi_arready) begin
      $display("CYCLE %0d ar addr %h len %0d id %0d size %0d burst %0d", cycle, m_axi_araddr, m_axi_arlen,
                m_axi_arid, m_axi_arsize, m_axi_arburst);
    end
    if (m_axi_rvalid && m_axi_rready) begin
      $display("CYCLE %0d r id %0d resp %0d last %0d", cycle, m_axi_rid, m_axi_rresp, m_axi_rlast);
    end
  endtask

  task automatic write_control_trace(input bit aw, input bit w, input bit b, input bit ar, input bit r);
    if (aw) begin
      $display("CYCLE %0d axil aw addr %h", cycle, s_axil_awaddr);
    end
    if (w) begin
      $display("CYCLE %0d axil w data %h strobe %b", cycle, s_axil_wdata, s_axil_wstrb);
    end
    if (b) begin
      $display("CYCLE %0d axil b resp %0d", cycle, s_axil_bresp);
    end
    if (ar) begin
      $display("CYCLE %0d axil ar addr %h", cycle, s_axil_araddr);
    end
    if (r) begin
      $display("CYCLE %0d axil r data %h resp %0d", cycle, s_axil_rdata, s_axil_rresp);
    end
  endtask

  always @(posedge clk) begin
    bit clk_in_reset;
    bit reset_begins;
    bit checking;
    logic [RSP_DATA_W+LANES+12-1:0] beat_now;
    int tag;
    int slice;
    bit found;
    logic [31:0] key;

    fail_cycle = cycle;
    sample_clk_reset_pin();

    // Before the power-on reset reaches the clk domain its state is unknown, so those edges count
    // as reset edges for the scoreboard and are not checked.
    if (test_mode) begin
      clk_in_reset = !rst_n;
      reset_begins = clk_in_reset && !clk_was_in_reset;
    end else begin
      clk_in_reset = clk_domain_reset_at(cycle);
      reset_begins = clk_in_reset && !clk_domain_reset_at(cycle - 1);
    end
    clk_reset_seen = clk_reset_seen || clk_in_reset;
    checking = clk_reset_seen;
    clk_in_reset = clk_in_reset || !clk_reset_seen;
    clk_reset_ahead <= !test_mode && clk_domain_reset_at(cycle + 2);
    if (trace) begin
      trace_clk_edge(clk_in_reset);
    end
    if (cycle_trace != 0) begin
      write_cycle_trace();
    end
    rst_samples <= {rst_samples[0], rst_n};

    // RESPONSE PAYLOAD WITH VALID LOW
    // The response register loads only with a beat, so the payload holds while valid is low, in reset
    // too. The edge at which the clk domain enters reset and the next one can still load a beat that
    // the reset gate hides.
    for (int s = 0; s < SLICES; s++) begin
      beat_now = {rsp_data[s], rsp_keep[s], rsp_tag[s], rsp_port[s], rsp_last[s], rsp_err[s], 1'b0};
      if (checking && !reset_begins && !reset_began_before && !rsp_valid[s] && beat_now != rsp_before[s]) begin
        fail($sformatf("channel %0d changed its payload while valid was low", s));
      end
      rsp_before[s] = beat_now;
    end
    reset_began_before = reset_begins;

    // HANDSHAKES IN RESET
    if (checking && clk_in_reset) begin
      for (int p = 0; p < 2; p++) begin
        if (lk_valid[p] && lk_ready[p]) begin
          fail($sformatf("lookup port %0d accepted a lookup while the clk domain is in reset", p));
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (rsp_valid[s] && rsp_ready[s]) begin
          fail($sformatf("response channel %0d completed a beat while the clk domain is in reset", s));
        end
      end
      if (m_axi_arvalid && m_axi_arready) begin
        fail("AR handshake while the clk domain is in reset");
      end
      if (m_axi_rvalid && m_axi_rready) begin
        fail("R handshake while the clk domain is in reset");
      end
    end

    // ARVALID AROUND RST_N
    // Low with the pin, and after the pin rises until the clk domain's reset has cleared the AR.
    if (!rst_n && m_axi_arvalid) begin
      fail("ARVALID high at a clk edge at which rst_n is low");
    end else if (m_axi_arvalid && !test_mode && clk_reset_window(cycle, SPAN_ARVALID_LOW) >= 0) begin
      fail("ARVALID high after rst_n rose and before the clk domain left reset");
    end

    if (clk_in_reset) begin
      if (!clk_was_in_reset) begin
        record_clk_reset();
      end
      clear_after_reset();
      for (int s = 0; s < SLICES; s++) begin
        rsp_stalled[s] = 0;
      end
    end else if (checking) begin

      // RESPONSE CHANNELS
      for (int s = 0; s < SLICES; s++) begin
        beat_now = {rsp_data[s], rsp_keep[s], rsp_tag[s], rsp_port[s], rsp_last[s], rsp_err[s], 1'b0};
        if (rsp_stalled[s] && !clk_was_in_reset) begin
          if (!rsp_valid[s]) begin
            fail($sformatf("channel %0d dropped valid before ready", s));
          end else if (beat_now != rsp_held[s]) begin
            fail($sformatf("channel %0d changed its beat while stalled", s));
          end
        end
        rsp_stalled[s] = rsp_valid[s] && !rsp_ready[s];
        rsp_held[s] = beat_now;
        if (rsp_valid[s] && rsp_ready[s]) begin
          channel_beats[s]++;
          if (window_open) begin
            window_beats++;
            if (window_first < 0) begin
              window_first = cycle;
            end
            window_last = cycle;
          end
          if (!row_open[s]) begin
            open_row(s);
            if (rsp_err[s]) begin
              close_row(s, 1);
              continue;
            end
          end else begin
            if (int'(rsp_port[s]) != row_port[s] || int'(rsp_tag[s]) != row_tag[s]) begin
              fail($sformatf("channel %0d: beat for port %0d tag %0d inside the row of port %0d tag %0d", s,
                             rsp_port[s], rsp_tag[s], row_port[s], row_tag[s]));
            end
            if (rsp_err[s]) begin
              fail($sformatf("channel %0d: error flag on beat %0d of a data row", s, row_beat[s]));
            end
          end
          if (row_known[s]) begin
            check_beat(s);
          end
          row_beat[s]++;
          if (rsp_last[s]) begin
            close_row(s, 0);
          end
        end
      end

      // AR OWNERSHIP
      if (m_axi_arvalid && m_axi_arready) begin
        if (!burst_has_owner(m_axi_araddr, int'(m_axi_arlen) + 1, int'(m_axi_arid))) begin
          fail($sformatf("AR at %h (%0d beats, ID %0d) matches no outstanding row of that slice", m_axi_araddr,
                         int'(m_axi_arlen) + 1, m_axi_arid));
        end
      end

      // LOOKUP ACCEPT
      for (int p = 0; p < 2; p++) begin
        if (lk_valid[p] && lk_ready[p]) begin
          tag = int'(lk_tag[p]);
          slice = key_slice(lk_key[p]);
          if (closed_since >= 0 && cycle >= closed_since) begin
            fail($sformatf("port %0d accepted key %h while CTRL.enable is 0", p, lk_key[p]));
          end
          lookups[p][tag].busy = 1;
          lookups[p][tag].key = lk_key[p];
          lookups[p][tag].slice = slice;
          lookups[p][tag].accept_cycle = cycle;
          outstanding_total++;
          outstanding_slice[p][slice]++;
          accepted_total++;
          accept_log.push_back('{key: lk_key[p], port: p, cycle: cycle});
          if (flush_watch) begin
            flush_accepts.push_back(cycle);
          end
        end
      end
    end
    clk_was_in_reset = clk_in_reset;

    // LOOKUP DRIVERS
    // A presented lookup stays until it is taken. A new tag is one that no lookup of the port holds.
    for (int p = 0; p < 2; p++) begin
      if (lk_valid[p] && !(lk_ready[p] && !clk_in_reset && checking)) begin
        continue;
      end
      found = 0;
      if (lookup_queue[p].size() != 0 && chance(valid_percent)) begin
        key = lookup_queue[p][0];
        slice = key_slice(key);
        if (outstanding_slice[p][slice] < slice_budget[slice]) begin
          for (int i = 0; i < 256; i++) begin
            tag = (next_tag[p] + i) % 256;
            if (!lookups[p][tag].busy) begin
              found = 1;
              break;
            end
          end
        end
      end
      if (found) begin
        void'(lookup_queue[p].pop_front());
        next_tag[p] = (tag + 1) % 256;
        lk_valid[p] <= 1'b1;
        lk_key[p] <= key;
        lk_tag[p] <= 8'(tag);
      end else begin
        lk_valid[p] <= 1'b0;
      end
    end

    // RESPONSE READY
    for (int s = 0; s < SLICES; s++) begin
      if (ready_in_reset && (!rst_samples[0] || !rst_n || clk_reset_ahead)) begin
        rsp_ready[s] <= 1'b1;
      end else begin
        rsp_ready[s] <= chance(ready_percent[s]);
      end
    end

    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
    cycle <= cycle + 1;
  end

  // ===========================================================================================
  // CTRL DOMAIN: AXI4-LITE MANAGER
  // ===========================================================================================

  function automatic bit descriptor_address(input logic [11:0] address, output int table_id, output int field);
    table_id = int'(address[7:4]);
    field = int'(address[3:2]);
    return address[11:8] == 4'h1 && address[3:2] != 2'd3;
  endfunction

  function automatic descriptor_t apply_descriptor_write(input descriptor_t old, input int field, input logic [31:0] data);
    descriptor_t updated;
    updated = old;
    if (field == 0) begin
      if (!old.enable) begin
        updated.wide = data[1];
        updated.length = data[3:2];
      end
      updated.enable = data[0];
    end else if (field == 1) begin
      if (!old.enable) begin
        updated.base[31:5] = data[31:5];
      end
    end else begin
      if (!old.enable) begin
        updated.base[47:32] = data[15:0];
      end
    end
    return updated;
  endfunction

  task automatic write_accepted(input axil_request_t request);
    int table_id;
    int field;
    descriptor_t updated;
    if (request.strobe != 4'hF) begin
      return;
    end
    if (descriptor_address(request.address, table_id, field)) begin
      updated = apply_descriptor_write(shadow_descriptor[table_id], field, request.data);
      history[table_id].push_back('{value: updated, start: cycle, finish: FOREVER});
      history[table_id][history[table_id].size() - 2].finish = FOREVER;
      pending_history_table = table_id;
    end
    if (request.address == ADDR_CTRL && request.data[0]) begin
      closed_since = -1;
    end
  endtask

  task automatic write_completed(input axil_request_t request);
    int table_id;
    int field;
    if (request.strobe != 4'hF) begin
      return;
    end
    if (last_clk_reset_cycle > axil_accept_cycle) begin
      return;
    end
    if (descriptor_address(request.address, table_id, field)) begin
      shadow_descriptor[table_id] = apply_descriptor_write(shadow_descriptor[table_id], field, request.data);
      if (history[table_id].size() > 1 && pending_history_table == table_id) begin
        history[table_id][history[table_id].size() - 2].finish = cycle;
      end
      pending_history_table = -1;
    end
    if (request.address == ADDR_CTRL) begin
      if (!request.data[0] && closed_since < 0) begin
        closed_since = cycle + 8;
      end
    end
  endtask

  always @(posedge ctrl_clk) begin
    bit ctrl_in_reset;
    bit clk_in_reset;
    bit manager_reset;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    int window;

    ctrl_in_reset = test_mode ? !ctrl_rst_n : !ctrl_rst_samples[1];
    clk_in_reset = test_mode ? !rst_n : clk_domain_reset_at(cycle);
    manager_reset = !ctrl_rst_samples[0];
    ctrl_rst_samples <= {ctrl_rst_samples[0], ctrl_rst_n};
    aw_handshake = s_axil_awvalid && s_axil_awready;
    w_handshake = s_axil_wvalid && s_axil_wready;
    b_handshake = s_axil_bvalid && s_axil_bready;
    ar_handshake = s_axil_arvalid && s_axil_arready;
    r_handshake = s_axil_rvalid && s_axil_rready;

    // HANDSHAKES IN RESET
    // A response owed when the clk domain alone enters reset is still given, because AXI4 never lets
    // BVALID or RVALID fall before their handshake; only new requests are refused then.
    if (ctrl_cycle >= 2 && cycle >= 2 && (ctrl_in_reset || clk_in_reset)) begin
      if (aw_handshake || w_handshake || ar_handshake || (ctrl_in_reset && (b_handshake || r_handshake))) begin
        fail($sformatf("AXI4-Lite handshake (AW %0d W %0d B %0d AR %0d R %0d) while %s is in reset", aw_handshake,
                       w_handshake, b_handshake, ar_handshake, r_handshake, ctrl_in_reset ? "ctrl_clk" : "clk"));
      end
    end

    // RESPONSE VALIDS AND CTRL_RST_N
    // Both valids are low at every edge at which the pin is low. While it is high they fall only
    // after their handshake.
    if (!ctrl_rst_n && (s_axil_bvalid || s_axil_rvalid)) begin
      fail($sformatf("BVALID %0d RVALID %0d at a ctrl_clk edge at which ctrl_rst_n is low", s_axil_bvalid,
                     s_axil_rvalid));
    end
    if (ctrl_rst_n && bvalid_waiting && !s_axil_bvalid) begin
      fail("BVALID fell before its handshake while ctrl_rst_n is high");
    end
    if (ctrl_rst_n && rvalid_waiting && !s_axil_rvalid) begin
      fail("RVALID fell before its handshake while ctrl_rst_n is high");
    end
    bvalid_waiting = s_axil_bvalid && !s_axil_bready;
    rvalid_waiting = s_axil_rvalid && !s_axil_rready;

    // READIES ACROSS A CLK RESET
    // Closed from c+2 to d+4. At d+6 each ready is high unless its own transfer is still held, or
    // the ctrl_clk domain has only just left its own reset.
    if (!test_mode && ctrl_cycle >= 2) begin
      window = clk_reset_window(cycle, SPAN_CLOSED);
      if (window >= 0 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail($sformatf("AWREADY %0d WREADY %0d ARREADY %0d inside the closed edges %0d to %0d of a clk reset",
                       s_axil_awready, s_axil_wready, s_axil_arready, clk_reset_windows[window].close,
                       clk_reset_windows[window].last));
      end
      if (axil_reopens_at(cycle) && ctrl_rst_n && ctrl_rst_samples == 2'b11 && !ctrl_was_in_reset) begin
        if ((!s_axil_awready && !axil_address_held) || (!s_axil_wready && !axil_data_held)
            || (!s_axil_arready && !axil_read_held)) begin
          fail($sformatf("AWREADY %0d WREADY %0d ARREADY %0d at d+6 of a clk reset, with AW %0d W %0d AR %0d held",
                         s_axil_awready, s_axil_wready, s_axil_arready, axil_address_held, axil_data_held,
                         axil_read_held));
        end
      end
    end

    // PORT STATE
    ctrl_was_in_reset = ctrl_in_reset;
    if (ctrl_in_reset) begin
      axil_address_held = 0;
      axil_data_held = 0;
      axil_read_held = 0;
    end else begin
      axil_address_held = (axil_address_held || aw_handshake) && !b_handshake;
      axil_data_held = (axil_data_held || w_handshake) && !b_handshake;
      axil_read_held = (axil_read_held || ar_handshake) && !r_handshake;
    end

    // TRANSFERS
    if (!ctrl_in_reset && ctrl_cycle >= 2) begin
      if (aw_handshake) begin
        if (!axil_active || !axil_current.write || axil_aw_done) begin
          fail("AWREADY taken without a write address on offer");
        end
        axil_aw_done = 1;
      end
      if (w_handshake) begin
        if (!axil_active || !axil_current.write || axil_w_done) begin
          fail("WREADY taken without write data on offer");
        end
        axil_w_done = 1;
      end
      if (axil_active && axil_current.write && axil_aw_done && axil_w_done && axil_accept_cycle < 0) begin
        axil_accept_cycle = cycle;
        axil_accepted_at[axil_current.id] = cycle;
        write_accepted(axil_current);
      end
      if (ar_handshake && axil_read_active && !axil_read_ar_done) begin
        axil_read_ar_done = 1;
        axil_accepted_at[axil_read_current.id] = cycle;
      end else if (ar_handshake) begin
        if (!axil_active || axil_current.write || axil_ar_done) begin
          fail("ARREADY taken without a read on offer");
        end
        axil_ar_done = 1;
        axil_accept_cycle = cycle;
        axil_accepted_at[axil_current.id] = cycle;
      end
      if (b_handshake) begin
        if (!(axil_active && axil_current.write && axil_aw_done && axil_w_done)) begin
          fail("B response without a write outstanding");
        end else begin
          if (s_axil_bresp != 2'b00) begin
            fail($sformatf("BRESP %0d for a write to %h", s_axil_bresp, axil_current.address));
          end
          write_completed(axil_current);
          axil_result[axil_current.id] = 1;
          axil_answered_at[axil_current.id] = cycle;
          axil_active = 0;
        end
      end
      if (r_handshake && axil_read_active && axil_read_ar_done) begin
        if (s_axil_rresp != 2'b00) begin
          fail($sformatf("RRESP %0d for a read of %h", s_axil_rresp, axil_read_current.address));
        end
        axil_value[axil_read_current.id] = s_axil_rdata;
        axil_result[axil_read_current.id] = 1;
        axil_answered_at[axil_read_current.id] = cycle;
        axil_read_active = 0;
      end else if (r_handshake) begin
        if (!(axil_active && !axil_current.write && axil_ar_done)) begin
          fail("R response without a read outstanding");
        end else begin
          if (s_axil_rresp != 2'b00) begin
            fail($sformatf("RRESP %0d for a read of %h", s_axil_rresp, axil_current.address));
          end
          axil_value[axil_current.id] = s_axil_rdata;
          axil_result[axil_current.id] = 1;
          axil_answered_at[axil_current.id] = cycle;
          axil_active = 0;
        end
      end
    end

    // MANAGER RESET
    // The manager shares ctrl_rst_n and forgets a transfer that was partly accepted. Responses owed
    // for it are lost.
    if (manager_reset && axil_active && (axil_aw_done || axil_w_done || axil_ar_done)) begin
      axil_result[axil_current.id] = 2;
      axil_active = 0;
      pending_history_table = -1;
      ctrl_resets++;
    end
    if (manager_reset && axil_read_active && axil_read_ar_done) begin
      axil_result[axil_read_current.id] = 2;
      axil_read_active = 0;
      ctrl_resets++;
    end

    // NEXT TRANSFER
    // With overlap, reads take the second slot, so a read posted after a write starts with it.
    for (int slot = 0; slot < 2; slot++) begin
      if (axil_queue.size() == 0 || (manager_reset && !axil_hold_in_reset)) begin
        break;
      end
      if (axil_overlap && !axil_queue[0].write) begin
        if (!axil_read_active) begin
          axil_read_current = axil_queue.pop_front();
          axil_read_active = 1;
          axil_read_ar_done = 0;
        end
      end else if (!axil_active) begin
        axil_current = axil_queue.pop_front();
        axil_active = 1;
        axil_aw_done = 0;
        axil_w_done = 0;
        axil_ar_done = 0;
        axil_accept_cycle = -1;
        axil_aw_delay = axil_skew ? random_below(3) : 0;
        axil_w_delay = axil_skew ? random_below(3) : 0;
      end
    end

    // DRIVE
    if (manager_reset && !axil_hold_in_reset) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
    end else begin
      if (axil_active && axil_current.write) begin
        if (axil_aw_delay > 0 && !s_axil_awvalid) begin
          axil_aw_delay--;
        end
        if (axil_w_delay > 0 && !s_axil_wvalid) begin
          axil_w_delay--;
        end
      end
      s_axil_awvalid <= axil_active && axil_current.write && !axil_aw_done && axil_aw_delay == 0;
      s_axil_wvalid <= axil_active && axil_current.write && !axil_w_done && axil_w_delay == 0;
      s_axil_arvalid <= (axil_active && !axil_current.write && !axil_ar_done)
                        || (axil_read_active && !axil_read_ar_done);
      s_axil_awaddr <= axil_current.address;
      s_axil_wdata <= axil_current.data;
      s_axil_wstrb <= axil_current.strobe;
      s_axil_araddr <= axil_read_active ? axil_read_current.address : axil_current.address;
      s_axil_bready <= manager_reset ? 1'b1 : chance(bready_percent);
      s_axil_rready <= manager_reset ? 1'b1 : chance(rready_percent);
    end
    if (trace && (aw_handshake || w_handshake || b_handshake || ar_handshake || r_handshake)) begin
      $display("trace %0d: AXI4-Lite AW %0d W %0d B %0d AR %0d R %0d addr %h data %h/%h, rst_n samples %b ctrl %b",
               cycle, aw_handshake, w_handshake, b_handshake, ar_handshake, r_handshake, axil_current.address,
               s_axil_wdata, s_axil_rdata, rst_samples, ctrl_rst_samples);
    end
    if (cycle_trace != 0) begin
      write_control_trace(aw_handshake, w_handshake, b_handshake, ar_handshake, r_handshake);
    end
    ctrl_cycle <= ctrl_cycle + 1;
  end

  // ===========================================================================================
  // TEST PROGRAM HELPERS
  // ===========================================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int axil_post(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe);
    axil_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = axil_next_id;
    axil_next_id++;
    axil_result[request.id] = 0;
    axil_queue.push_back(request);
    return request.id;
  endfunction

  task automatic axil_wait(input int id, output bit done);
    int waited;
    waited = 0;
    while (axil_result[id] == 0) begin
      @(negedge clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("AXI4-Lite transfer %0d not answered after %0d cycles", id, waited));
        break;
      end
    end
    done = axil_result[id] == 1;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int id;
    bit done;
    id = axil_post(1, address, data, strobe);
    axil_wait(id, done);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    bit done;
    id = axil_post(0, address, '0, 4'hF);
    axil_wait(id, done);
    data = done ? axil_value[id] : 32'hDEAD_BEEF;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  function automatic logic [11:0] desc_address(input int table_id, input int field);
    return 12'h100 + 12'(16 * table_id + 4 * field);
  endfunction

  function automatic logic [11:0] hits_address(input int slice);
    return 12'h200 + 12'(8 * slice);
  endfunction

  function automatic logic [11:0] misses_address(input int slice);
    return 12'h204 + 12'(8 * slice);
  endfunction

  function automatic logic [31:0] descriptor_word(input descriptor_t descriptor, input int field);
    if (field == 0) begin
      return {28'd0, descriptor.length, descriptor.wide, descriptor.enable};
    end
    if (field == 1) begin
      return {descriptor.base[31:5], 5'd0};
    end
    return {16'd0, descriptor.base[47:32]};
  endfunction

  task automatic configure_table(input int table_id, input bit wide, input logic [1:0] length, input logic [47:0] base,
                                 input bit enable = 1);
    if (shadow_descriptor[table_id].enable) begin
      axil_write(desc_address(table_id, 0), 32'd0);
    end
    axil_write(desc_address(table_id, 1), {base[31:5], 5'd0});
    axil_write(desc_address(table_id, 2), {16'd0, base[47:32]});
    axil_write(desc_address(table_id, 0), {28'd0, length, wide, enable});
    shadow_known[table_id] = 1;
  endtask

  task automatic check_descriptors(input int first, input int last);
    for (int t = first; t <= last; t++) begin
      if (shadow_known[t]) begin
        for (int f = 0; f < 3; f++) begin
          read_expect(desc_address(t, f), descriptor_word(shadow_descriptor[t], f));
        end
      end else begin
        read_expect(desc_address(t, 0), {31'd0, shadow_descriptor[t].enable}, 32'h0000_0001);
      end
    end
  endtask

  task automatic enable_block();
    axil_write(ADDR_CTRL, 32'd1);
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      axil_read(ADDR_STATUS, status);
      if (!status[1]) begin
        return;
      end
      wait_cycles(20);
    end
    fail("STATUS.initializing still set long after reset");
  endtask

  function automatic logic [31:0] make_key(input int table_id, input int index);
    return {4'(table_id), 28'(index)};
  endfunction

  // KEY SEARCH
  // found_keys receives keys of one table whose hash lands in the wanted slice, and in the wanted
  // set or in sets not yet marked in set_taken.
  logic [31:0] found_keys [$];
  bit set_taken [SLICES][256];
  int search_index [16];

  task automatic clear_sets();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 256; i++) begin
        set_taken[s][i] = 0;
      end
    end
  endtask

  task automatic find_keys(input int table_id, input int slice, input int count, input int set = -1);
    logic [31:0] key;
    int found;
    int guard;
    found_keys.delete();
    found = 0;
    guard = 0;
    while (found < count && guard < 4000000) begin
      key = make_key(table_id, search_index[table_id]);
      search_index[table_id]++;
      guard++;
      if (key_slice(key) == slice) begin
        if (set >= 0 ? key_set(key) == set : !set_taken[slice][key_set(key)]) begin
          found_keys.push_back(key);
          if (set < 0) begin
            set_taken[slice][key_set(key)] = 1;
          end
          found++;
        end
      end
    end
    if (found < count) begin
      fail($sformatf("key search for table %0d slice %0d found only %0d keys", table_id, slice, found));
    end
  endtask

  task automatic send(input logic [31:0] key, input int port = -1);
    lookup_queue[port < 0 ? random_below(2) : port].push_back(key);
  endtask

  function automatic bit memory_quiet();
    return u_memory.outstanding == 0 && !u_memory.r_active;
  endfunction

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while (lookup_queue[0].size() != 0 || lookup_queue[1].size() != 0 || lk_valid[0] || lk_valid[1]
           || outstanding_total != 0) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("drain: %0d lookups unanswered and %0d+%0d queued after %0d cycles", outstanding_total,
                       lookup_queue[0].size(), lookup_queue[1].size(), limit));
        for (int p = 0; p < 2; p++) begin
          for (int t = 0; t < 256; t++) begin
            if (lookups[p][t].busy) begin
              $display("  outstanding: %s", describe_lookup(p, t));
            end
          end
        end
        $display("BENCH FAIL");
        $finish;
      end
    end
    waited = 0;
    while (!memory_quiet() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic drain_slices_except(input int held, input int limit);
    int busy;
    int waited;
    waited = 0;
    forever begin
      busy = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (s != held) begin
          busy += outstanding_slice[0][s] + outstanding_slice[1][s];
        end
      end
      if (busy == 0 && lookup_queue[0].size() == 0 && lookup_queue[1].size() == 0 && !lk_valid[0] && !lk_valid[1]) begin
        return;
      end
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d lookups of other slices stuck while channel %0d is held", busy, held));
        return;
      end
    end
  endtask

  // COUNTER CHECKS
  logic [31:0] hits_start [SLICES];
  logic [31:0] misses_start [SLICES];

  task automatic read_counters(output logic [31:0] hits [SLICES], output logic [31:0] misses [SLICES]);
    for (int s = 0; s < SLICES; s++) begin
      axil_read(hits_address(s), hits[s]);
      axil_read(misses_address(s), misses[s]);
    end
  endtask

  task automatic check_counters();
    logic [31:0] hits [SLICES];
    logic [31:0] misses [SLICES];
    longint total;
    wait_cycles(20);
    read_counters(hits, misses);
    for (int s = 0; s < SLICES; s++) begin
      total = longint'(hits[s]) + longint'(misses[s]);
      if (total < counted_lookups[s] || total > counted_lookups[s] + uncertain_lookups[s]) begin
        fail($sformatf("slice %0d counters show %0d hits and %0d misses, expected %0d lookups (%0d uncertain)", s,
                       hits[s], misses[s], counted_lookups[s], uncertain_lookups[s]));
      end
    end
  endtask

  task automatic snapshot_counters();
    wait_cycles(20);
    read_counters(hits_start, misses_start);
  endtask

  task automatic check_counter_delta(input longint hits_expected [SLICES], input longint misses_expected [SLICES]);
    logic [31:0] hits [SLICES];
    logic [31:0] misses [SLICES];
    wait_cycles(20);
    read_counters(hits, misses);
    for (int s = 0; s < SLICES; s++) begin
      if (hits_expected[s] >= 0 && longint'(hits[s] - hits_start[s]) != hits_expected[s]) begin
        fail($sformatf("slice %0d counted %0d hits, expected %0d", s, hits[s] - hits_start[s], hits_expected[s]));
      end
      if (misses_expected[s] >= 0 && longint'(misses[s] - misses_start[s]) != misses_expected[s]) begin
        fail($sformatf("slice %0d counted %0d misses, expected %0d", s, misses[s] - misses_start[s],
                       misses_expected[s]));
      end
    end
  endtask

  task automatic check_idle_status();
    wait_cycles(30);
    read_expect(ADDR_STATUS, 32'h0000_0001);
  endtask

  // RESETS
  // The pulse starts at a chosen fraction of a ctrl_clk period after a ctrl_clk rising edge and
  // lasts length clk periods, so the pins never change on a sampling edge.
  task automatic pulse_reset(input bit clk_domain, input bit ctrl_domain, input real phase, input int length = 8);
    @(posedge ctrl_clk);
    #(phase * period_ns);
    if (clk_domain) begin
      rst_n = 1'b0;
    end
    if (ctrl_domain) begin
      ctrl_rst_n = 1'b0;
    end
    #(real'(length) * period_ns);
    if (clk_domain) begin
      rst_n = 1'b1;
    end
    if (ctrl_domain) begin
      ctrl_rst_n = 1'b1;
    end
  endtask

  task automatic finish_run();
    drain();
    wait_cycles(10);
    for (int id = 0; id < 8; id++) begin
      foreach (burst_by_id[id][k]) begin
        if (burst_log[burst_by_id[id][k]].error && !burst_log[burst_by_id[id][k]].error_answered) begin
          fail($sformatf("fetch at %h (ID %0d) had an error response, but no lookup got an error beat",
                         burst_log[burst_by_id[id][k]].address, id));
        end
      end
    end
    if (!memory_quiet()) begin
      fail("AXI4 reads still outstanding at the end");
    end
    $display("lookups %0d accepted, %0d answered (%0d rows, %0d error beats); %0d clk resets; %0d AXI4-Lite transfers lost; %0d bursts; %0d cycles",
             accepted_total, answered_total, data_rows, error_rows, clk_resets, ctrl_resets, u_memory.bursts_accepted,
             cycle);
    if (failures == 0 && accepted_total > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, %0d lookups", failures, accepted_total);
    end
    $finish;
  endtask

  // ===========================================================================================
  // TESTS
  // ===========================================================================================

  task automatic check_reference(input logic [7:0] value, input logic [15:0] scale, input logic [15:0] bias,
                                 input logic [31:0] expected);
    logic [31:0] got;
    got = dequantize(value, scale, bias);
    if (got != expected) begin
      fail($sformatf("reference dequantize(%0d, %h, %h) gives %h, expected %h", value, scale, bias, got, expected));
    end
  endtask

  task automatic self_test_reference();
    check_reference(8'd2, 16'h7F00, 16'hFF00, 32'h7F00_0000);
    check_reference(8'd1, 16'h3F80, 16'h0000, 32'h3F80_0000);
    check_reference(8'd3, 16'h4000, 16'h3F80, 32'h40E0_0000);
    check_reference(8'd0, 16'h7F80, 16'h0000, CANONICAL_NAN);
    check_reference(8'd1, 16'hFF80, 16'h7F80, CANONICAL_NAN);
    check_reference(8'd5, 16'hFF80, 16'h4000, 32'hFF80_0000);
    check_reference(8'd1, 16'h3F80, 16'h7F81, CANONICAL_NAN);
    check_reference(8'd7, 16'h0001, 16'h8005, 32'h0000_0000);
    check_reference(8'd7, 16'h8001, 16'h8000, 32'h8000_0000);
    check_reference(8'd0, 16'hBF80, 16'h8000, 32'h8000_0000);
    check_reference(8'd1, 16'h0080, 16'h80C0, 32'h8000_0000);
    check_reference(8'd3, 16'h0080, 16'h80C0, 32'h00C0_0000);
    check_reference(8'd1, 16'h0080, 16'h8080, 32'h0000_0000);
    check_reference(8'd2, 16'h7F7F, 16'h0000, 32'h7F80_0000);
    check_reference(8'd1, 16'h7F7F, 16'h0000, 32'h7F7F_0000);
    check_reference(8'd1, 16'h4B80, 16'h3F80, 32'h4B80_0000);
    check_reference(8'd1, 16'h4B80, 16'h4040, 32'h4B80_0002);
    check_reference(8'd255, 16'h3F80, 16'h3F80, 32'h4380_0000);
  endtask

  task automatic memory_settings(input int latency_min, input int latency_max, input int arready_percent = 100,
                                 input int rvalid_percent = 100, input int error_percent = 0);
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
    u_memory.arready_percent = arready_percent;
    u_memory.rvalid_percent = rvalid_percent;
    u_memory.error_percent = error_percent;
  endtask

  task automatic set_ready(input int percent);
    for (int s = 0; s < SLICES; s++) begin
      ready_percent[s] = percent;
    end
  endtask

  // POOLS
  // Random traffic draws keys from a pool per table: indices below the pool size, so keys repeat
  // and mix hits with misses.
  int pool_tables [$];
  int pool_size = 200;

  function automatic logic [31:0] pool_key();
    return make_key(pool_tables[random_below(pool_tables.size())], random_below(pool_size));
  endfunction

  task automatic top_up(input int depth);
    for (int p = 0; p < 2; p++) begin
      while (lookup_queue[p].size() < depth) begin
        lookup_queue[p].push_back(pool_key());
      end
    end
  endtask

  task automatic send_random(input int count);
    for (int i = 0; i < count; i++) begin
      send(pool_key());
    end
  endtask

  // WORKLOAD
  // Hits of 64-element rows, one lookup per slice in turn on each port with the ports four slices
  // apart, after every row has been installed once.
  task automatic test_workload();
    logic [31:0] warm [SLICES][$];
    longint hits_expected [SLICES];
    longint misses_expected [SLICES];
    int per_slice;
    int measured;
    longint window_cycles;
    watchdog_cycles = 40000;
    per_slice = 24;
    measured = 1200;
    memory_settings(8, 40);
    configure_table(1, 0, 2'd1, 48'h1000_0000_0000);
    configure_table(2, 1, 2'd3, 48'h1000_0040_0000);
    enable_block();
    read_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002);
    wait_initialized();

    // warm-up
    for (int s = 0; s < SLICES; s++) begin
      find_keys(1, s, per_slice / 2);
      foreach (found_keys[i]) begin
        warm[s].push_back(found_keys[i]);
      end
      find_keys(2, s, per_slice / 2);
      foreach (found_keys[i]) begin
        warm[s].push_back(found_keys[i]);
      end
    end
    for (int i = 0; i < per_slice; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(warm[s][i], (i + s) % 2);
      end
    end
    drain();
    check_counters();
    snapshot_counters();

    // measured window
    window_open = 1;
    for (int i = 0; i < measured; i++) begin
      send(warm[i % SLICES][random_below(per_slice)], 0);
      send(warm[(i + 4) % SLICES][random_below(per_slice)], 1);
    end
    drain();
    window_open = 0;
    window_cycles = window_last - window_first + 1;
    $display("FIGURE workload_beats %0d", window_beats);
    $display("FIGURE workload_rows %0d", window_rows);
    $display("FIGURE workload_cycles %0d", window_cycles);
    $display("channel occupancy %0.4f", real'(window_beats) / (8.0 * real'(window_cycles)));
    if (window_rows != 2 * measured) begin
      fail($sformatf("measured %0d rows, sent %0d lookups", window_rows, 2 * measured));
    end
    if (real'(window_beats) < 0.95 * 8.0 * real'(window_cycles)) begin
      fail($sformatf("channel occupancy %0d beats in %0d cycles is below 0.95", window_beats, window_cycles));
    end
    for (int s = 0; s < SLICES; s++) begin
      hits_expected[s] = 2 * measured / SLICES;
      misses_expected[s] = 0;
    end
    check_counter_delta(hits_expected, misses_expected);
    check_counters();
    check_idle_status();
  endtask

  // LATENCY AND REGISTERS
  task automatic register_checks();
    logic [31:0] original;
    read_expect(ADDR_CONFIG, {16'd0, 4'd2, 4'd8, 8'(LANES)});
    read_expect(ADDR_CTRL, 32'h0000_0001);
    axil_write(ADDR_CTRL, 32'hFFFF_FFFD);
    read_expect(ADDR_CTRL, 32'h0000_0001);
    axil_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    read_expect(ADDR_CONFIG, {16'd0, 4'd2, 4'd8, 8'(LANES)});
    axil_write(12'h240, 32'hFFFF_FFFF);
    read_expect(12'h240, 32'd0);
    axil_write(12'h10C, 32'hFFFF_FFFF);
    read_expect(12'h10C, 32'd0);
    read_expect(12'hFFC, 32'd0);
    read_expect(12'h00C, 32'd0);

    // descriptor write rules
    axil_write(desc_address(9, 0), 32'h0000_000A);
    read_expect(desc_address(9, 0), 32'h0000_000A);
    axil_write(desc_address(9, 1), 32'hFFFF_FFFF);
    read_expect(desc_address(9, 1), 32'hFFFF_FFE0);
    axil_write(desc_address(9, 2), 32'hFFFF_FFFF);
    read_expect(desc_address(9, 2), 32'h0000_FFFF);
    axil_write(desc_address(9, 0), 32'h0000_0005);
    read_expect(desc_address(9, 0), 32'h0000_0005);
    axil_write(desc_address(9, 0), 32'h0000_000F);
    read_expect(desc_address(9, 0), 32'h0000_0005);
    axil_write(desc_address(9, 1), 32'h0000_0000);
    read_expect(desc_address(9, 1), 32'hFFFF_FFE0);
    axil_write(desc_address(9, 2), 32'h0000_0000);
    read_expect(desc_address(9, 2), 32'h0000_FFFF);
    axil_write(desc_address(9, 0), 32'h0000_000E);
    read_expect(desc_address(9, 0), 32'h0000_0004);
    axil_write(desc_address(9, 0), 32'h0000_000B, 4'h1);
    read_expect(desc_address(9, 0), 32'h0000_0004);
    axil_write(desc_address(9, 1), 32'h0000_0000, 4'h7);
    read_expect(desc_address(9, 1), 32'hFFFF_FFE0);
    axil_write(desc_address(9, 1), 32'h1234_5660);
    read_expect(desc_address(9, 1), 32'h1234_5660);

    // counters are read-only
    axil_read(hits_address(0), original);
    axil_write(hits_address(0), original + 32'd77);
    read_expect(hits_address(0), original);
  endtask

  task automatic test_latency();
    logic [31:0] keys [$];
    longint hits_expected [SLICES];
    longint misses_expected [SLICES];
    watchdog_cycles = 20000;
    memory_settings(5, 20);
    configure_table(1, 0, 2'd1, 48'h1000_0100_0000);
    configure_table(3, 1, 2'd0, 48'h1000_0200_0000);
    enable_block();
    wait_initialized();
    register_checks();
    for (int s = 0; s < SLICES; s++) begin
      find_keys(1, s, 2);
      foreach (found_keys[i]) begin
        keys.push_back(found_keys[i]);
      end
      find_keys(3, s, 2);
      foreach (found_keys[i]) begin
        keys.push_back(found_keys[i]);
      end
      hits_expected[s] = 8;
      misses_expected[s] = 0;
    end
    foreach (keys[i]) begin
      send(keys[i]);
    end
    drain();
    snapshot_counters();
    measure_latency = 1;
    foreach (keys[i]) begin
      for (int p = 0; p < 2; p++) begin
        send(keys[i], p);
        drain();
        wait_cycles(6);
      end
    end
    measure_latency = 0;
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    if (latency_samples != 2 * keys.size()) begin
      fail($sformatf("measured %0d latencies for %0d lookups", latency_samples, 2 * keys.size()));
    end
    if (worst_latency > 15) begin
      fail($sformatf("hit latency %0d cycles exceeds 15", worst_latency));
    end
    check_counter_delta(hits_expected, misses_expected);
    check_counters();
    check_idle_status();
  endtask

  // FORMATS, 4 KB BOUNDARIES AND DEQUANTIZATION
  logic [15:0] special_pairs [$] = '{
    16'h7F00, 16'hFF00, 16'h7F80, 16'h0000, 16'hFF80, 16'h7F80, 16'h7F80, 16'h7F80,
    16'hFF80, 16'h3F80, 16'h7FC1, 16'h3F80, 16'h3F80, 16'hFFC0, 16'h3F80, 16'hFF80,
    16'h0001, 16'h8005, 16'h8001, 16'h8000, 16'h8000, 16'h0000, 16'h0080, 16'h80C0,
    16'h0080, 16'h8080, 16'h7F7F, 16'h0000, 16'h7F7F, 16'hFF7F, 16'h4B80, 16'h3F80,
    16'h4B80, 16'h4040, 16'h3F80, 16'h3F80, 16'hBF80, 16'h4380, 16'h3E00, 16'hC2FE,
    16'h0100, 16'h0080, 16'hC37F, 16'h477F, 16'h0081, 16'h8081, 16'h7F00, 16'h7F00
  };

  task automatic patch_special_rows(input logic [47:0] base, input bit wide);
    logic [47:0] row;
    logic [7:0] wide_values [16] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd7, 8'd8, 8'd15, 8'd16, 8'd127, 8'd128,
                                     8'd200, 8'd253, 8'd254, 8'd255};
    int bytes;
    for (int c = 0; c < special_pairs.size() / 2; c++) begin
      row = base + 48'(c * 32);
      bytes = 16;
      for (int i = 0; i < 16; i++) begin
        if (wide) begin
          memory_patch[row + 48'(i)] = wide_values[(i + c) % 16];
        end else begin
          memory_patch[row + 48'(i)] = i < 8 ? {4'(2 * i + 1), 4'(2 * i)} : {4'(30 - 2 * i), 4'(31 - 2 * i)};
        end
      end
      memory_patch[row + 48'(bytes)] = special_pairs[2 * c][7:0];
      memory_patch[row + 48'(bytes + 1)] = special_pairs[2 * c][15:8];
      memory_patch[row + 48'(bytes + 2)] = special_pairs[2 * c + 1][7:0];
      memory_patch[row + 48'(bytes + 3)] = special_pairs[2 * c + 1][15:8];
    end
  endtask

  task automatic test_formats();
    logic [31:0] keys [$];
    logic [47:0] base;
    logic [47:0] row;
    int stride;
    int beats;
    logic [11:0] page_offset [4] = '{12'hFC0, 12'hFA0, 12'hFA0, 12'hF40};
    bit chosen [int];
    watchdog_cycles = 40000;
    memory_settings(4, 40, 80, 90);
    set_ready(85);

    // one table per row format, bases placed so that rows straddle 4 KB boundaries
    for (int t = 0; t < 8; t++) begin
      base = 48'h0000_0100_0000 * 48'(t + 1) + 48'(page_offset[t % 4]);
      configure_table(t, t / 4, 2'(t % 4), base);
    end
    configure_table(8, 1, 2'd3, 48'hFFFF_FFFF_FEC0);
    configure_table(9, 1, 2'd0, 48'h0000_7000_0000);
    configure_table(10, 0, 2'd0, 48'h0000_7100_0000);
    configure_table(11, 1, 2'd3, 48'h1000_0200_0000);
    configure_table(12, 0, 2'd2, 48'h1000_0300_0000);
    patch_special_rows(48'h0000_7000_0000, 1);
    patch_special_rows(48'h0000_7100_0000, 0);
    enable_block();
    check_descriptors(0, 12);

    for (int t = 0; t < 8; t++) begin
      chosen.delete();
      beats = row_beats(2'(t % 4));
      stride = 32 * beats;
      for (int i = 0; i < 4 * 4096 / stride + 2; i++) begin
        row = row_address(shadow_descriptor[t], make_key(t, i));
        if (int'(row[11:0]) + stride > 4096 || row[11:0] == 12'd0) begin
          if (i > 0) begin
            chosen[i - 1] = 1;
          end
          chosen[i] = 1;
          chosen[i + 1] = 1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        chosen[random_below(1 << 27)] = 1;
      end
      foreach (chosen[i]) begin
        keys.push_back(make_key(t, i));
      end
    end
    for (int i = 0; i < 7; i++) begin
      keys.push_back(make_key(8, i));
    end
    for (int i = 0; i < special_pairs.size() / 2; i++) begin
      keys.push_back(make_key(9, i));
      keys.push_back(make_key(10, i));
    end
    for (int i = 0; i < 40; i++) begin
      keys.push_back(make_key(11, random_below(1 << 28)));
      keys.push_back(make_key(12, random_below(1 << 28)));
    end
    $display("formats: %0d keys, each looked up twice", keys.size());

    // first pass fetches, second pass hits what was installed
    for (int pass = 0; pass < 2; pass++) begin
      shuffle_keys(keys);
      foreach (keys[i]) begin
        send(keys[i]);
      end
      drain();
    end
    if (dequantize(8'd2, 16'h7F00, 16'hFF00) != 32'h7F00_0000) begin
      fail("reference case v=2, scale 7F00, bias FF00");
    end
    set_ready(100);
    check_counters();
    check_idle_status();
  endtask

  task automatic shuffle_keys(ref logic [31:0] keys [$]);
    logic [31:0] swap;
    int other;
    for (int i = keys.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = keys[i];
      keys[i] = keys[other];
      keys[other] = swap;
    end
  endtask

  function automatic int burst_index(input logic [47:0] address, input int id);
    for (int k = burst_by_id[id].size() - 1; k >= 0; k--) begin
      if (burst_log[burst_by_id[id][k]].address == address) begin
        return burst_by_id[id][k];
      end
    end
    return -1;
  endfunction

  // PROTOCOL CASES
  // Directed forms of the miss-merge findings of model checking, case n for finding n, all in one slice.
  // Keys A and B share the slice and a set, and their rows (two and three words) never fit in the
  // set together.
  int protocol_slice = 2;

  function automatic logic [47:0] key_row(input logic [31:0] key);
    return row_address(shadow_descriptor[int'(key[31:28])], key);
  endfunction

  function automatic int fetch_count(input logic [31:0] key, input int since);
    int count;
    count = 0;
    for (int k = since; k < burst_log.size(); k++) begin
      if (burst_log[k].address == key_row(key) && burst_log[k].id == key_slice(key)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint fetch_cycle(input logic [31:0] key, input int since);
    for (int k = since; k < burst_log.size(); k++) begin
      if (burst_log[k].address == key_row(key) && burst_log[k].id == key_slice(key)) begin
        return burst_log[k].accept_cycle;
      end
    end
    return -1;
  endfunction

  function automatic longint fill_cycle(input logic [31:0] key, input int since);
    for (int k = since; k < burst_log.size(); k++) begin
      if (burst_log[k].address == key_row(key) && burst_log[k].id == key_slice(key)) begin
        return burst_log[k].finish_cycle;
      end
    end
    return -1;
  endfunction

  function automatic int accept_count(input logic [31:0] key, input int since);
    int count;
    count = 0;
    for (int k = since; k < accept_log.size(); k++) begin
      if (accept_log[k].key == key) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint accept_cycle(input logic [31:0] key, input int port, input int nth, input int since);
    int seen;
    seen = 0;
    for (int k = since; k < accept_log.size(); k++) begin
      if (accept_log[k].key == key && accept_log[k].port == port) begin
        if (seen == nth) begin
          return accept_log[k].cycle;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int answer_count(input logic [31:0] key, input bit error, input int since);
    int count;
    count = 0;
    for (int k = since; k < answer_log.size(); k++) begin
      if (answer_log[k].key == key && answer_log[k].error == error) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint first_answer(input logic [31:0] key, input int since);
    for (int k = since; k < answer_log.size(); k++) begin
      if (answer_log[k].key == key) begin
        return answer_log[k].first_cycle;
      end
    end
    return -1;
  endfunction

  task automatic expect_answers(input string label, input logic [31:0] key, input int since, input int rows,
                                input int errors);
    int got_rows;
    int got_errors;
    got_rows = answer_count(key, 0, since);
    got_errors = answer_count(key, 1, since);
    if (got_rows != rows || got_errors != errors) begin
      fail($sformatf("%s: key %h got %0d rows and %0d error beats, expected %0d and %0d", label, key, got_rows,
                     got_errors, rows, errors));
    end
  endtask

  task automatic expect_fetches(input string label, input logic [31:0] key, input int since, input int count);
    int got;
    got = fetch_count(key, since);
    if (got != count) begin
      fail($sformatf("%s: row %h of key %h read %0d times, expected %0d", label, key_row(key), key, got, count));
    end
  endtask

  // The later key's read must follow the last beat of the earlier key's fill.
  task automatic expect_read_after_fill(input string label, input logic [31:0] later, input logic [31:0] earlier,
                                        input int since);
    longint read;
    longint filled;
    read = fetch_cycle(later, since);
    filled = fill_cycle(earlier, since);
    if (read < 0 || filled < 0 || read <= filled) begin
      fail($sformatf("%s: key %h read at cycle %0d, fill of key %h done at cycle %0d", label, later, read, earlier,
                     filled));
    end
  endtask

  task automatic wait_answer(input string label, input logic [31:0] key, input int since, input int limit);
    int waited;
    waited = 0;
    while (first_answer(key, since) < 0) begin
      wait_cycles(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: key %h not answered after %0d cycles", label, key, limit));
        return;
      end
    end
  endtask

  // second lands in a set of the slice not used before, first in the same set
  task automatic find_pair(input int first_table, input int second_table, output logic [31:0] first,
                           output logic [31:0] second);
    logic [31:0] first_hash;
    logic [31:0] second_hash;
    find_keys(second_table, protocol_slice, 1);
    second = found_keys[0];
    find_keys(first_table, protocol_slice, 1, key_set(second));
    first = found_keys[0];
    first_hash = row_hash(first);
    second_hash = row_hash(second);
    if (first_hash[10:0] != second_hash[10:0]) begin
      fail($sformatf("key search: hashes of %h and %h differ in bits 10:0", first, second));
    end
  endtask

  task automatic protocol_cases();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] hits [$];
    logic [31:0] order [$];
    longint hits_expected [SLICES];
    longint misses_expected [SLICES];
    int slice;
    int bursts;
    int answers;
    int accepts;
    int waited;
    int position;
    int rows;
    int merged;
    int reread;
    int first_reread;
    int window;
    int reread_at [int];
    logic [31:0] ahead_keys [$];
    longint beats;
    string label;
    slice = protocol_slice;
    watchdog_cycles = cycle + 30000;
    memory_settings(4, 20);
    set_ready(100);
    for (int s = 0; s < SLICES; s++) begin
      hits_expected[s] = 0;
      misses_expected[s] = 0;
    end

    // case 1: parked lookups and a full waiter list release after the install
    find_pair(4, 1, a, b);
    snapshot_counters();
    bursts = burst_log.size();
    answers = answer_log.size();
    accepts = accept_log.size();
    u_memory.row_hold[key_row(b)] = 1;
    for (int i = 0; i < 8; i++) begin
      send(b, i % 2);
    end
    wait_cycles(60);
    send(a, 0);
    wait_cycles(60);
    if (accept_count(b, accepts) != 8 || accept_count(a, accepts) != 1) begin
      fail($sformatf("case 1: %0d lookups of B and %0d of A taken, expected 8 and 1", accept_count(b, accepts),
                     accept_count(a, accepts)));
    end
    expect_fetches("case 1 while B's fill is held", a, bursts, 0);
    expect_answers("case 1 while B's fill is held", b, answers, 0, 0);
    u_memory.row_hold.delete(key_row(b));
    drain();
    expect_answers("case 1", b, answers, 8, 0);
    expect_answers("case 1", a, answers, 1, 0);
    expect_fetches("case 1", b, bursts, 1);
    expect_fetches("case 1", a, bursts, 1);
    expect_read_after_fill("case 1", a, b, bursts);
    if (fetch_cycle(a, bursts) <= first_answer(b, answers)) begin
      fail($sformatf("case 1: A read at cycle %0d, before B's first answer at cycle %0d", fetch_cycle(a, bursts),
                     first_answer(b, answers)));
    end
    hits_expected[slice] = 4;
    misses_expected[slice] = 5;
    check_counter_delta(hits_expected, misses_expected);

    // case 2: a busy set holds back another key until the waiters have replayed
    find_pair(4, 1, a, b);
    snapshot_counters();
    bursts = burst_log.size();
    answers = answer_log.size();
    u_memory.row_hold[key_row(b)] = 1;
    u_memory.row_latency[key_row(a)] = 1;
    send(b, 0);
    send(b, 0);
    send(a, 0);
    wait_cycles(60);
    expect_fetches("case 2 while B's fill is held", a, bursts, 0);
    u_memory.row_hold.delete(key_row(b));
    drain();
    expect_answers("case 2", b, answers, 2, 0);
    expect_answers("case 2", a, answers, 1, 0);
    expect_fetches("case 2", b, bursts, 1);
    expect_fetches("case 2", a, bursts, 1);
    expect_read_after_fill("case 2", a, b, bursts);
    hits_expected[slice] = 0;
    misses_expected[slice] = 3;
    check_counter_delta(hits_expected, misses_expected);

    // case 3: one missing key on both ports in one cycle, another on one port in consecutive cycles
    find_keys(1, slice, 2);
    c = found_keys[0];
    d = found_keys[1];
    snapshot_counters();
    bursts = burst_log.size();
    answers = answer_log.size();
    accepts = accept_log.size();
    u_memory.row_latency[key_row(c)] = 80;
    u_memory.row_latency[key_row(d)] = 80;
    send(c, 0);
    send(c, 1);
    wait_cycles(20);
    send(d, 0);
    send(d, 0);
    drain();
    if (accept_cycle(c, 0, 0, accepts) < 0 || accept_cycle(c, 0, 0, accepts) != accept_cycle(c, 1, 0, accepts)) begin
      fail($sformatf("case 3: C taken at cycles %0d and %0d, not in one cycle", accept_cycle(c, 0, 0, accepts),
                     accept_cycle(c, 1, 0, accepts)));
    end
    if (accept_cycle(d, 0, 0, accepts) < 0 || accept_cycle(d, 0, 1, accepts) != accept_cycle(d, 0, 0, accepts) + 1) begin
      fail($sformatf("case 3: D taken at cycles %0d and %0d, not in consecutive cycles", accept_cycle(d, 0, 0, accepts),
                     accept_cycle(d, 0, 1, accepts)));
    end
    expect_answers("case 3", c, answers, 2, 0);
    expect_answers("case 3", d, answers, 2, 0);
    expect_fetches("case 3", c, bursts, 1);
    expect_fetches("case 3", d, bursts, 1);
    misses_expected[slice] = 4;
    check_counter_delta(hits_expected, misses_expected);

    // case 4: a stream of lookups onto a busy set fills the parking queue and then the input queues
    find_pair(4, 1, a, b);
    bursts = burst_log.size();
    answers = answer_log.size();
    accepts = accept_log.size();
    u_memory.row_hold[key_row(a)] = 1;
    send(a, 0);
    wait_cycles(20);
    for (int i = 0; i < 10; i++) begin
      send(b, 0);
      send(b, 1);
    end
    wait_cycles(80);
    // four parked, four in each input queue and two in each port's input stage
    if (accept_count(b, accepts) != 16) begin
      fail($sformatf("case 4: %0d lookups of B taken while A's fill is held, expected 16", accept_count(b, accepts)));
    end
    expect_fetches("case 4 while A's fill is held", b, bursts, 0);
    expect_answers("case 4 while A's fill is held", b, answers, 0, 0);
    u_memory.row_hold.delete(key_row(a));
    drain();
    expect_answers("case 4", a, answers, 1, 0);
    expect_answers("case 4", b, answers, 20, 0);
    expect_fetches("case 4", a, bursts, 1);
    expect_fetches("case 4", b, bursts, 1);
    expect_read_after_fill("case 4", b, a, bursts);

    // case 5: an error fill and a lookup of the set in every cycle around it, with the fill
    // released at each offset against the stream. With a single waiter, a lookup issued in the
    // drop cycle is still in S1 when the last waiter is issued and parks at the release edge.
    for (int waiters = 1; waiters <= 2; waiters++) begin
      for (int release_at = -6; release_at < 14; release_at++) begin
        label = $sformatf("case 5 with %0d waiters at offset %0d", waiters, release_at);
        find_pair(1, 4, a, b);
        bursts = burst_log.size();
        answers = answer_log.size();
        u_memory.row_hold[key_row(b)] = 1;
        u_memory.row_error[key_row(b)] = 1;
        for (int i = 0; i < waiters; i++) begin
          send(b, i);
        end
        wait_cycles(30);
        for (int i = -8; i < 20; i++) begin
          if (i == release_at) begin
            u_memory.row_hold.delete(key_row(b));
          end
          if (i >= 0) begin
            send(a, i % 2);
          end
          wait_cycles(1);
        end
        drain();
        u_memory.row_error.delete(key_row(b));
        expect_answers(label, b, answers, 0, waiters);
        expect_answers(label, a, answers, 20, 0);
        expect_fetches(label, b, bursts, 1);
        expect_fetches(label, a, bursts, 1);
      end
    end

    // case 6: parked lookups that park again stay parked, and hits of another set keep streaming
    find_keys(3, slice, 4);
    hits = found_keys;
    foreach (hits[i]) begin
      send(hits[i]);
    end
    drain();
    find_pair(4, 1, a, b);
    find_keys(1, slice, 1);
    c = found_keys[0];
    bursts = burst_log.size();
    answers = answer_log.size();
    u_memory.row_latency[key_row(c)] = 40;
    u_memory.row_hold[key_row(a)] = 1;
    send(c, 0);
    wait_cycles(2);
    send(a, 1);
    wait_cycles(8);
    send(b, 0);
    send(b, 1);
    wait_cycles(8);
    for (int i = 0; i < 100; i++) begin
      send(hits[i % 4], i % 2);
    end
    // the install of C and the release of its entry both release the parked lookups of B
    wait_answer("case 6", c, answers, 400);
    wait_cycles(10);
    beats = channel_beats[slice];
    wait_cycles(120);
    beats = channel_beats[slice] - beats;
    if (beats != 120) begin
      fail($sformatf("case 6: channel %0d carried %0d beats in 120 cycles with A's fill held, expected one per cycle",
                     slice, beats));
    end
    expect_fetches("case 6 while A's fill is held", b, bursts, 0);
    expect_answers("case 6 while A's fill is held", b, answers, 0, 0);
    u_memory.row_hold.delete(key_row(a));
    drain();
    expect_answers("case 6", a, answers, 1, 0);
    expect_answers("case 6", b, answers, 2, 0);
    expect_answers("case 6", c, answers, 1, 0);
    expect_fetches("case 6", b, bursts, 1);
    expect_read_after_fill("case 6", b, a, bursts);

    // case 7: a reallocated low entry must not overtake an older miss that waits for a credit
    find_keys(1, slice, 5);
    order = found_keys;
    bursts = burst_log.size();
    answers = answer_log.size();
    u_memory.row_hold[key_row(order[0])] = 1;
    u_memory.row_error[key_row(order[0])] = 1;
    send(order[0], 0);
    waited = 0;
    while (fetch_count(order[0], bursts) == 0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(2);
    u_memory.arready_hold = 1;
    wait_cycles(2);
    for (int i = 1; i < 4; i++) begin
      send(order[i], 0);
      wait_cycles(20);
    end
    if (burst_log.size() != bursts + 1) begin
      fail($sformatf("case 7: %0d reads taken with ARREADY held low", burst_log.size() - bursts - 1));
    end
    u_memory.row_hold.delete(key_row(order[0]));
    wait_answer("case 7", order[0], answers, 200);
    send(order[4], 0);
    wait_cycles(30);
    u_memory.arready_hold = 0;
    drain();
    u_memory.row_error.delete(key_row(order[0]));
    position = 0;
    for (int k = bursts; k < burst_log.size(); k++) begin
      if (burst_log[k].id == slice) begin
        if (position >= order.size() || burst_log[k].address != key_row(order[position])) begin
          fail($sformatf("case 7: read %0d of the slice is at %h, expected the row of key %h at %h", position,
                         burst_log[k].address, position < order.size() ? order[position] : 32'd0,
                         position < order.size() ? key_row(order[position]) : 48'd0));
        end
        position++;
      end
    end
    if (position != order.size()) begin
      fail($sformatf("case 7: %0d reads of the slice, expected %0d", position, order.size()));
    end
    expect_answers("case 7", order[0], answers, 0, 1);
    for (int i = 1; i < order.size(); i++) begin
      expect_answers("case 7", order[i], answers, 1, 0);
    end

    // case 8: a second lookup of an error row's own key, sent at each offset around the release of
    // the fill. Before the row is dropped it merges and gets an error beat. From the drop on it
    // parks and reads the row again, and the second read is answered without an error.
    // The offsets next to the drop are then repeated with one to seven rows allocated just before B,
    // so that B's row is held in each entry of the table in turn. Each must end as with none ahead.
    first_reread = 14;
    window = 2;
    for (int ahead = 0; ahead < ENTRIES; ahead++) begin
      merged = 0;
      reread = 0;
      for (int offset = -6; offset < 14; offset++) begin
        if (ahead != 0 && (offset < first_reread - window || offset > first_reread + window)) begin
          continue;
        end
        label = $sformatf("case 8 at offset %0d", offset);
        if (ahead != 0) begin
          label = $sformatf("case 8 with %0d rows ahead at offset %0d", ahead, offset);
          // these sweeps need more new keys than the slice has sets, so its sets are used again
          for (int i = 0; i < 256; i++) begin
            set_taken[slice][i] = 0;
          end
        end
        find_keys(1, slice, ahead + 1);
        b = found_keys[ahead];
        ahead_keys = found_keys;
        void'(ahead_keys.pop_back());
        bursts = burst_log.size();
        answers = answer_log.size();
        u_memory.row_hold[key_row(b)] = 1;
        u_memory.row_error[key_row(b)] = 1;
        foreach (ahead_keys[i]) begin
          u_memory.row_latency[key_row(ahead_keys[i])] = 30;
          send(ahead_keys[i], 0);
        end
        send(b, 0);
        foreach (ahead_keys[i]) begin
          wait_answer(label, ahead_keys[i], answers, 400);
        end
        wait_cycles(30);
        for (int i = -8; i < 40; i++) begin
          if (i == 0) begin
            u_memory.row_hold.delete(key_row(b));
          end
          if (i == offset) begin
            send(b, 1);
          end
          if (fill_cycle(b, bursts) >= 0) begin
            u_memory.row_error.delete(key_row(b));
          end
          wait_cycles(1);
        end
        drain(2000);
        u_memory.row_error.delete(key_row(b));
        rows = answer_count(b, 0, answers) != 0 ? 1 : 0;
        expect_answers(label, b, answers, rows, 2 - rows);
        expect_fetches(label, b, bursts, 1 + rows);
        if (rows == 0 && reread != 0) begin
          fail($sformatf("%s: error beat, though a lookup at an earlier offset read the row again", label));
        end
        if (ahead == 0) begin
          reread_at[offset] = rows;
          if (rows != 0 && first_reread == 14) begin
            first_reread = offset;
          end
        end else if (rows != reread_at[offset]) begin
          fail($sformatf("%s: %s, but with no row ahead it %s", label, rows != 0 ? "read the row again" : "merged",
                         reread_at[offset] != 0 ? "read the row again" : "merged"));
        end
        merged += int'(rows == 0);
        reread += rows;
      end
      if (ahead == 0) begin
        $display("case 8: %0d offsets merged, %0d read the row again", merged, reread);
        if (merged == 0 || reread == 0) begin
          fail($sformatf("case 8: %0d offsets merged and %0d read the row again, expected some of each", merged,
                         reread));
        end
      end
    end
    $display("case 8 with one to seven rows ahead: offsets %0d to %0d", first_reread - window, first_reread + window);
  endtask

  // RING PACKING
  // A new set in every slice takes rows of one to four words in a fixed order. Rows leave a set
  // only from its oldest end, so a queue of the set's rows, oldest first, predicts every hit.
  // In the last seven steps key 7 evicts ways 0 and 2 while way 1 survives. A survivor age that
  // leaves out an evicted way ties with the new row, and key 0 then evicts key 7 instead of taking
  // the free word.
  function automatic int cache_words(input int table_id);
    return int'(shadow_descriptor[table_id].length) + 1;
  endfunction

  task automatic ring_packing();
    int tables [10] = '{3, 3, 1, 3, 3, 3, 3, 1, 4, 5};
    int order [41] = '{0, 1, 2, 3, 4, 5, 3, 6, 6, 7, 5, 6, 7, 4, 8, 2, 9, 9, 0, 1, 3, 4, 0, 1, 3, 4, 2, 3, 4, 2,
                       8, 4, 2, 8, 0, 1, 2, 3, 7, 0, 7};
    logic [31:0] keys [SLICES][10];
    int resident [$];
    int used;
    bit hit;
    int bursts;
    longint hits_expected [SLICES];
    longint misses_expected [SLICES];
    for (int s = 0; s < SLICES; s++) begin
      find_keys(tables[0], s, 1);
      keys[s][0] = found_keys[0];
      for (int k = 1; k < 10; k++) begin
        find_keys(tables[k], s, 1, key_set(keys[s][0]));
        keys[s][k] = found_keys[0];
      end
      hits_expected[s] = 0;
      misses_expected[s] = 0;
    end
    snapshot_counters();

    foreach (order[i]) begin
      hit = 0;
      foreach (resident[r]) begin
        if (resident[r] == order[i]) begin
          hit = 1;
        end
      end
      if (!hit) begin
        used = 0;
        foreach (resident[r]) begin
          used += cache_words(tables[resident[r]]);
        end
        while (used + cache_words(tables[order[i]]) > 4) begin
          used -= cache_words(tables[resident[0]]);
          void'(resident.pop_front());
        end
        resident.push_back(order[i]);
      end
      bursts = burst_log.size();
      for (int s = 0; s < SLICES; s++) begin
        send(keys[s][order[i]]);
        hits_expected[s] += longint'(hit);
        misses_expected[s] += longint'(!hit);
      end
      drain();
      for (int s = 0; s < SLICES; s++) begin
        expect_fetches($sformatf("ring packing step %0d, slice %0d", i, s), keys[s][order[i]], bursts, hit ? 0 : 1);
      end
    end
    check_counter_delta(hits_expected, misses_expected);
  endtask

  // FULL MISS-MERGE TABLE
  // Every slice gets eight new rows in eight sets, four lookups each, while the memory holds all
  // fills. Every entry then takes a full waiter list, nothing parks, and every lookup is a miss.
  task automatic full_table();
    logic [31:0] keys [SLICES][ENTRIES];
    longint hits_expected [SLICES];
    longint misses_expected [SLICES];
    int bursts;
    int answers;
    int accepts;
    for (int s = 0; s < SLICES; s++) begin
      find_keys(3, s, ENTRIES);
      foreach (found_keys[k]) begin
        keys[s][k] = found_keys[k];
      end
      hits_expected[s] = 0;
      misses_expected[s] = ENTRIES * WAITERS;
    end
    snapshot_counters();
    bursts = burst_log.size();
    answers = answer_log.size();
    accepts = accept_log.size();

    u_memory.hold_data = 1;
    for (int k = 0; k < ENTRIES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < WAITERS; i++) begin
          send(keys[s][k], i % 2);
        end
      end
    end
    wait_cycles(300);
    if (accept_log.size() - accepts != SLICES * ENTRIES * WAITERS || answer_log.size() != answers) begin
      fail($sformatf("full table: %0d lookups taken and %0d answered with all fills held, expected %0d and 0",
                     accept_log.size() - accepts, answer_log.size() - answers, SLICES * ENTRIES * WAITERS));
    end
    u_memory.hold_data = 0;
    drain();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        expect_answers("full table", keys[s][k], answers, WAITERS, 0);
        expect_fetches("full table", keys[s][k], bursts, 1);
      end
    end
    check_counter_delta(hits_expected, misses_expected);
  endtask

  // HOT ROW, WAITERS AND SET CONFLICTS
  task automatic test_hot_row();
    logic [31:0] hot_hits [$];
    logic [31:0] other_hits [$];
    logic [31:0] keys [$];
    logic [31:0] hot;
    longint hits_expected [SLICES];
    longint misses_expected [SLICES];
    int index;
    int waited;
    int slice;
    watchdog_cycles = 40000;
    slice = 5;
    memory_settings(10, 40);
    configure_table(1, 0, 2'd1, 48'h1000_0500_0000);
    configure_table(3, 1, 2'd0, 48'h1000_0600_0000);
    configure_table(4, 0, 2'd2, 48'h1000_0700_0000);
    configure_table(5, 1, 2'd3, 48'h1000_0800_0000);
    enable_block();
    find_keys(3, slice, 16);
    hot_hits = found_keys;
    for (int s = 0; s < SLICES; s++) begin
      if (s != slice) begin
        find_keys(3, s, 4);
        foreach (found_keys[i]) begin
          other_hits.push_back(found_keys[i]);
        end
      end
    end
    foreach (hot_hits[i]) begin
      send(hot_hits[i]);
    end
    foreach (other_hits[i]) begin
      send(other_hits[i]);
    end
    drain();
    check_counters();

    // set packing and a full miss-merge table in every slice
    ring_packing();
    full_table();

    // install with four waiters among streaming hits
    snapshot_counters();
    find_keys(1, slice, 1);
    hot = found_keys[0];
    u_memory.row_latency[row_address(shadow_descriptor[1], hot)] = 60;
    for (int i = 0; i < 4; i++) begin
      send(hot, i % 2);
    end
    for (int s = 0; s < SLICES; s++) begin
      hits_expected[s] = 0;
      misses_expected[s] = 0;
    end
    for (int i = 0; i < 80; i++) begin
      send(hot_hits[i % 16], i % 2);
    end
    hits_expected[slice] = 80;
    misses_expected[slice] = 4;
    drain();
    check_counter_delta(hits_expected, misses_expected);

    // a hot row beyond the waiter list: hits keep flowing while its fill is out
    snapshot_counters();
    find_keys(1, slice, 1);
    hot = found_keys[0];
    u_memory.row_latency[row_address(shadow_descriptor[1], hot)] = 400;
    for (int i = 0; i < 6; i++) begin
      send(hot, i % 2);
    end
    for (int s = 0; s < SLICES; s++) begin
      hits_expected[s] = 0;
      misses_expected[s] = 0;
    end
    for (int i = 0; i < 60; i++) begin
      send(hot_hits[i % 16], i % 2);
      send(other_hits[i % other_hits.size()], (i + 1) % 2);
      hits_expected[key_slice(other_hits[i % other_hits.size()])]++;
    end
    hits_expected[slice] = 60 + 2;
    misses_expected[slice] = 4;
    waited = 0;
    while (outstanding_total > 6 || lookup_queue[0].size() != 0 || lookup_queue[1].size() != 0) begin
      wait_cycles(1);
      waited++;
      if (waited == 2000) begin
        break;
      end
    end
    index = burst_index(row_address(shadow_descriptor[1], hot), slice);
    if (index < 0) begin
      fail("the hot row was never fetched");
    end else if (burst_log[index].delivered != 0) begin
      fail($sformatf("hits behind a hot row waited for its fill (%0d lookups left after %0d cycles)", outstanding_total,
                     waited));
    end
    drain();
    check_counter_delta(hits_expected, misses_expected);

    // a hot row with more lookups than the waiter list and the parking queue hold
    find_keys(1, slice, 1);
    hot = found_keys[0];
    u_memory.row_latency[row_address(shadow_descriptor[1], hot)] = 150;
    for (int i = 0; i < 12; i++) begin
      send(hot, i % 2);
    end
    for (int i = 0; i < 60; i++) begin
      send(hot_hits[i % 16]);
      send(other_hits[i % other_hits.size()]);
    end
    drain();

    // many keys of mixed row lengths in one set
    memory_settings(4, 60, 90, 90);
    index = 17;
    while (set_taken[slice][index]) begin
      index++;
    end
    keys.delete();
    for (int t = 1; t <= 5; t++) begin
      if (t != 2) begin
        find_keys(t, slice, 3, index);
        foreach (found_keys[i]) begin
          keys.push_back(found_keys[i]);
          keys.push_back(found_keys[i]);
          keys.push_back(found_keys[i]);
        end
      end
    end
    shuffle_keys(keys);
    foreach (keys[i]) begin
      send(keys[i]);
      if (i % 4 == 0) begin
        send(other_hits[i % other_hits.size()]);
      end
    end
    drain();

    // four-word rows only, so every install evicts
    index++;
    while (set_taken[slice][index]) begin
      index++;
    end
    keys.delete();
    find_keys(5, slice, 5, index);
    for (int r = 0; r < 3; r++) begin
      foreach (found_keys[i]) begin
        keys.push_back(found_keys[i]);
      end
    end
    shuffle_keys(keys);
    foreach (keys[i]) begin
      send(keys[i]);
    end
    drain();

    // protocol cases from model checking
    protocol_cases();
    check_counters();
    check_idle_status();
  endtask

  // HELD CHANNEL AND R BACKPRESSURE
  task automatic test_held_channel();
    logic [31:0] warm [SLICES][$];
    logic [31:0] misses [$];
    logic [31:0] key;
    int index;
    longint stalls_before;
    watchdog_cycles = 40000;
    memory_settings(6, 50, 90, 90);
    configure_table(1, 0, 2'd1, 48'h1000_0900_0000);
    configure_table(2, 1, 2'd3, 48'h0000_0A00_0FA0);
    configure_table(3, 1, 2'd0, 48'h1000_0B00_0000);
    enable_block();
    for (int s = 0; s < SLICES; s++) begin
      find_keys(1, s, 6);
      foreach (found_keys[i]) begin
        warm[s].push_back(found_keys[i]);
        send(found_keys[i]);
      end
    end
    drain();

    // channel 3 held with misses and hits inside, other channels busy
    ready_percent[3] = 0;
    slice_budget[3] = REQ_QUEUE_DEPTH;
    find_keys(1, 3, 4);
    misses = found_keys;
    for (int i = 0; i < 4; i++) begin
      send(misses[i], i % 2);
    end
    for (int i = 0; i < 4; i++) begin
      send(warm[3][i], i % 2);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (s != 3) begin
        ready_percent[s] = 80;
      end
    end
    for (int i = 0; i < 400; i++) begin
      if (chance(50)) begin
        index = random_below(SLICES - 1);
        index = index >= 3 ? index + 1 : index;
        send(warm[index][random_below(6)]);
      end else begin
        do begin
          key = make_key(chance(50) ? 1 : 3, random_below(5000));
        end while (key_slice(key) == 3);
        send(key);
      end
    end
    drain_slices_except(3, 8000);
    foreach (misses[i]) begin
      index = burst_index(row_address(shadow_descriptor[1], misses[i]), 3);
      if (index < 0 || burst_log[index].delivered != burst_log[index].beats) begin
        fail($sformatf("fill for key %h of the held slice was not taken", misses[i]));
      end
    end
    wait_cycles(200);
    if (outstanding_slice[0][3] + outstanding_slice[1][3] == 0) begin
      fail("the held channel let its rows through");
    end
    ready_percent[3] = 100;
    slice_budget[3] = 1000;
    drain();
    set_ready(100);

    // R backpressure: three-beat fills for two slices released at once
    memory_settings(6, 50);
    u_memory.hold_data = 1;
    misses.delete();
    find_keys(2, 2, 8);
    foreach (found_keys[i]) begin
      misses.push_back(found_keys[i]);
    end
    find_keys(2, 6, 8);
    foreach (found_keys[i]) begin
      misses.push_back(found_keys[i]);
    end
    foreach (misses[i]) begin
      send(misses[i]);
    end
    index = 0;
    while (u_memory.outstanding < 16 && index < 400) begin
      wait_cycles(1);
      index++;
    end
    stalls_before = u_memory.rvalid_stall_cycles;
    u_memory.hold_data = 0;
    drain();
    $display("R stalled %0d cycles with RVALID high", u_memory.rvalid_stall_cycles - stalls_before);
    if (u_memory.rvalid_stall_cycles == stalls_before) begin
      fail("RREADY never fell while sixteen rows of fills were offered at once");
    end
    foreach (misses[i]) begin
      send(misses[i]);
    end
    drain();
    check_counters();
    check_idle_status();
  endtask

  // RESETS
  task automatic configure_traffic_tables();
    configure_table(1, 0, 2'd1, 48'h1000_0C00_0000);
    configure_table(3, 1, 2'd0, 48'h1000_0D00_0FE0);
    enable_block();
  endtask

  task automatic check_reset_values(input int first, input int last);
    read_expect(ADDR_CTRL, 32'd0);
    for (int t = first; t <= last; t++) begin
      read_expect(desc_address(t, 0), 32'd0, 32'h0000_0001);
    end
    for (int s = 0; s < SLICES; s++) begin
      read_expect(hits_address(s), 32'd0);
      read_expect(misses_address(s), 32'd0);
    end
  endtask

  // The write or read is answered while its ready is held low, and ctrl_rst_n then falls. The valid
  // must be low at every edge at which the pin is low. The response is lost, and the write has
  // still taken effect, since its register changed when BVALID rose.
  task automatic owed_response_reset(input bit write, input real phase);
    logic [31:0] data;
    int id;
    bit done;
    int waited;
    data = write ? 32'h0606_0640 : 32'd0;
    if (write) begin
      bready_percent = 0;
    end else begin
      rready_percent = 0;
    end
    id = axil_post(write, desc_address(6, 1), data, 4'hF);
    waited = 0;
    while (!(write ? s_axil_bvalid : s_axil_rvalid) && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (!(write ? s_axil_bvalid : s_axil_rvalid)) begin
      fail($sformatf("no %s response owed before ctrl_rst_n", write ? "write" : "read"));
    end
    wait_cycles(5);
    pulse_reset(0, 1, phase);
    bready_percent = 100;
    rready_percent = 100;
    axil_wait(id, done);
    if (write) begin
      shadow_descriptor[6] = apply_descriptor_write(shadow_descriptor[6], 1, data);
      read_expect(desc_address(6, 1), data);
    end
  endtask

  task automatic test_reset_axi();
    logic [31:0] keys [$];
    logic [31:0] status;
    longint accepted_before;
    int waited;
    watchdog_cycles = 40000;
    memory_settings(5, 30);
    configure_traffic_tables();
    wait_initialized();
    pool_tables = '{1, 3};
    send_random(60);
    drain();

    // rst_n alone with reads outstanding and an AR waiting
    memory_settings(150, 200);
    find_keys(1, 2, 6);
    keys = found_keys;
    find_keys(3, 5, 4);
    foreach (found_keys[i]) begin
      keys.push_back(found_keys[i]);
    end
    foreach (keys[i]) begin
      send(keys[i]);
    end
    accepted_before = u_memory.bursts_accepted;
    waited = 0;
    while (u_memory.bursts_accepted < accepted_before + 4 && waited < 500) begin
      wait_cycles(1);
      waited++;
    end
    u_memory.arready_hold = 1;
    waited = 0;
    while (!(m_axi_arvalid && !m_axi_arready) && waited < 500) begin
      wait_cycles(1);
      waited++;
    end
    if (!m_axi_arvalid) begin
      fail("no AR waiting before the reset");
    end
    axil_read(ADDR_STATUS, status);
    if (status[0]) begin
      fail($sformatf("STATUS %h shows idle with reads outstanding", status));
    end
    $display("rst_n alone with %0d bursts outstanding and an AR waiting", u_memory.outstanding);
    pulse_reset(1, 0, 0.35);
    u_memory.arready_hold = 0;
    memory_settings(5, 30);
    read_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002);
    check_reset_values(0, 15);
    configure_traffic_tables();
    foreach (keys[i]) begin
      send(keys[i]);
    end
    drain();
    check_counters();

    // ctrl_rst_n alone in mid-traffic: nothing but the AXI4-Lite port resets
    memory_settings(5, 60, 80, 80);
    set_ready(80);
    send_random(300);
    wait_cycles(100);
    pulse_reset(0, 1, 0.6);
    read_expect(ADDR_CTRL, 32'd1);
    check_descriptors(0, 15);
    drain();
    check_counters();

    // ctrl_rst_n with a response owed and its ready held low
    owed_response_reset(1, 0.35);
    owed_response_reset(0, 1.35);
    check_descriptors(0, 15);

    // rst_n alone in mid-traffic
    send_random(300);
    wait_cycles(150);
    pulse_reset(1, 0, 1.35);
    check_reset_values(0, 3);
    configure_traffic_tables();
    drain();
    check_counters();

    // test mode: the synchronizers pass the reset pins straight through
    wait_cycles(10);
    test_mode = 1'b1;
    send_random(200);
    wait_cycles(100);
    pulse_reset(1, 0, 0.6);
    check_reset_values(0, 3);
    configure_traffic_tables();
    send_random(100);
    wait_cycles(50);
    pulse_reset(0, 1, 1.35);
    drain();
    check_counters();
    wait_cycles(10);
    test_mode = 1'b0;
    set_ready(100);
    check_idle_status();
  endtask

  // Resets at each phase within a cycle while every input port offers a transfer. The setup for
  // the next traffic is queued while the domain is in reset, so it is the first access afterwards.
  task automatic test_reset_phases();
    real phases [8] = '{0.1, 0.35, 0.6, 0.85, 1.1, 1.35, 1.6, 1.85};
    int kind;
    longint release_cycle;
    int id;
    bit done;
    bit pulse_done;
    bit setup_done;
    watchdog_cycles = 60000;
    memory_settings(4, 40, 90, 90);
    set_ready(90);
    configure_traffic_tables();
    pool_tables = '{1, 3};
    ready_in_reset = 1;
    u_memory.reset_stress = 1;
    axil_hold_in_reset = 1;
    for (int i = 0; i < 32; i++) begin
      kind = i % 4;
      top_up(40);
      void'(axil_post(0, ADDR_CONFIG, '0, 4'hF));
      wait_cycles(20 + random_below(40));
      top_up(40);
      void'(axil_post(0, ADDR_STATUS, '0, 4'hF));
      pulse_done = 0;
      setup_done = 0;
      fork
        begin
          if (kind == 3) begin
            fork
              pulse_reset(0, 1, phases[(i / 4 + i) % 8]);
              begin
                #(0.6 * period_ns);
                pulse_reset(1, 0, phases[(i / 4 + i) % 8]);
              end
            join
          end else begin
            pulse_reset(kind != 1, kind != 0, phases[(i / 4 + i) % 8]);
          end
          pulse_done = 1;
        end
        begin
          if (kind != 1) begin
            wait (rst_n == 1'b0);
            wait_cycles(3);
            configure_traffic_tables();
          end else begin
            wait (ctrl_rst_n == 1'b0);
            void'(axil_post(1, desc_address(13, 1), 32'h0000_1000, 4'hF));
            void'(axil_post(0, ADDR_CONFIG, '0, 4'hF));
          end
          setup_done = 1;
        end
      join_none
      wait (rst_n == 1'b0 || ctrl_rst_n == 1'b0);
      wait (rst_n == 1'b1 && ctrl_rst_n == 1'b1);
      release_cycle = cycle;
      id = axil_post(0, ADDR_CONFIG, '0, 4'hF);
      axil_wait(id, done);
      if (!done || axil_value[id] != {16'd0, 4'd2, 4'd8, 8'(LANES)}) begin
        fail($sformatf("CONFIG read after reset %0d: %0d, %h", i, done, axil_value[id]));
      end
      if (cycle - release_cycle > 200) begin
        fail($sformatf("first access after reset %0d took %0d cycles", i, cycle - release_cycle));
      end
      while (!pulse_done || !setup_done) begin
        wait_cycles(1);
      end
      if (kind != 1) begin
        read_expect(ADDR_CTRL, 32'd1);
      end
      drain();
    end
    ready_in_reset = 0;
    u_memory.reset_stress = 0;
    axil_hold_in_reset = 0;
    set_ready(100);
    drain();
    check_counters();
    check_descriptors(1, 3);
  endtask

  // Resets in each clk cycle of a register transfer between the clocks.
  task automatic pulse_after(input bit clk_domain, input bit ctrl_domain, input int cycles, input real phase);
    repeat (cycles) @(posedge clk);
    #(phase * period_ns);
    if (clk_domain) begin
      rst_n = 1'b0;
    end
    if (ctrl_domain) begin
      ctrl_rst_n = 1'b0;
    end
    #(8.0 * period_ns);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  // A write of DESC_BASE_LO(5) and a read of CTRL are offered together, with BREADY and RREADY high,
  // around a reset of rst_n alone at the minimum length. The pin falls between clk edges k and k+1,
  // with k+3 of the given parity, and the pair is offered for edge c-2 or c, or from c+2 on, when the
  // readies are closed until d+6.
  task automatic reset_entry_access(input int parity, input int offer, input logic [31:0] data);
    longint edge_now;
    longint k;
    longint c;
    longint d;
    longint target;
    longint expected;
    logic [31:0] ctrl_before;
    logic [31:0] value;
    int write_id;
    int read_id;
    bit write_done;
    bit read_done;
    string label;

    axil_read(ADDR_CTRL, ctrl_before);
    top_up(30);
    wait_cycles(10);
    @(posedge clk);
    #(0.45 * period_ns);
    edge_now = cycle - 1;
    k = edge_now + 8;
    if ((k + 3) % 2 != parity) begin
      k++;
    end
    c = even_edge(k + 3);
    d = even_edge(k + 8 + 3);
    target = c + 2 * (offer - 1);
    expected = offer == 2 ? d + 6 : target;
    label = $sformatf("rst_n falling after edge %0d (c %0d, d %0d), pair offered for edge %0d", k, c, d, target);
    $display("reset entry: %s", label);

    // The manager starts a posted transfer at the next ctrl_clk edge and offers it at the one after.
    axil_overlap = 1;
    while (edge_now < k + 8) begin
      if (edge_now == target - 3) begin
        write_id = axil_post(1, desc_address(5, 1), data, 4'hF);
        read_id = axil_post(0, ADDR_CTRL, '0, 4'hF);
      end
      if (edge_now == k) begin
        rst_n = 1'b0;
      end
      @(posedge clk);
      #(0.45 * period_ns);
      edge_now = cycle - 1;
    end
    rst_n = 1'b1;
    axil_wait(write_id, write_done);
    axil_wait(read_id, read_done);
    axil_overlap = 0;

    // outcome
    if (!write_done || !read_done) begin
      fail($sformatf("%s: write answered %0d, read answered %0d", label, write_done, read_done));
    end else begin
      if (axil_accepted_at[write_id] != expected || axil_accepted_at[read_id] != expected) begin
        fail($sformatf("%s: write taken at %0d and read at %0d, expected %0d", label, axil_accepted_at[write_id],
                       axil_accepted_at[read_id], expected));
      end
      if (axil_value[read_id] != (offer == 2 ? 32'd0 : ctrl_before)) begin
        fail($sformatf("%s: CTRL read %h, expected %h", label, axil_value[read_id],
                       offer == 2 ? 32'd0 : ctrl_before));
      end
    end
    axil_read(desc_address(5, 1), value);
    if (value != (offer == 2 ? data : 32'd0)) begin
      fail($sformatf("%s: DESC_BASE_LO(5) reads %h after a write of %h", label, value, data));
    end
    configure_traffic_tables();
    drain();
  endtask

  task automatic test_reset_transfers();
    int id;
    bit done;
    bit clk_domain;
    bit ctrl_domain;
    logic [31:0] value;
    logic [31:0] old_base;
    logic [31:0] new_base;
    int waited;
    watchdog_cycles = 60000;
    memory_settings(4, 30, 90, 90);
    set_ready(90);
    configure_traffic_tables();
    configure_table(14, 0, 2'd0, 48'h0000_0E00_0000, 0);
    configure_table(15, 1, 2'd2, 48'h0000_0F00_0000, 0);
    pool_tables = '{1, 3};
    valid_percent = 70;
    for (int kind = 0; kind < 3; kind++) begin
      clk_domain = kind != 1;
      ctrl_domain = kind != 0;
      for (int k = 0; k < 12; k++) begin
        top_up(30);
        wait_cycles(10 + random_below(30));

        // write in flight
        old_base = descriptor_word(shadow_descriptor[15], 1);
        new_base = {old_base[31:5] ^ 27'(k * 9 + kind + 1), 5'd0};
        if (k < 8) begin
          id = clk_domain ? axil_post(1, desc_address(14, 0), 32'h0000_0001, 4'hF)
                          : axil_post(1, desc_address(15, 1), new_base, 4'hF);
        end else begin
          id = clk_domain ? axil_post(0, ADDR_CTRL, '0, 4'hF) : axil_post(0, desc_address(15, 2), '0, 4'hF);
        end
        waited = 0;
        while (!(axil_active && axil_current.id == id && axil_accept_cycle >= 0) && axil_result[id] == 0
               && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        pulse_after(clk_domain, ctrl_domain, k % 8, 0.45);
        axil_wait(id, done);
        if (!done && !ctrl_domain) begin
          fail($sformatf("transfer %0d lost in a reset of rst_n alone", id));
        end
        if (done && k >= 8) begin
          if (clk_domain && axil_value[id] != 32'd1 && axil_value[id] != 32'd0) begin
            fail($sformatf("CTRL read across a reset returned %h", axil_value[id]));
          end
          if (!clk_domain && axil_value[id] != descriptor_word(shadow_descriptor[15], 2)) begin
            fail($sformatf("DESC_BASE_HI(15) read across a reset returned %h", axil_value[id]));
          end
        end

        // outcome
        if (clk_domain) begin
          read_expect(desc_address(14, 0), 32'd0, 32'h0000_0001);
          check_reset_values(1, 3);
          configure_traffic_tables();
          configure_table(14, 0, 2'd0, 48'h0000_0E00_0000, 0);
          configure_table(15, 1, 2'd2, 48'h0000_0F00_0000 + 48'(k * 4096), 0);
        end else begin
          axil_read(desc_address(15, 1), value);
          if (k < 8 ? (value != new_base && (done || value != old_base)) : value != old_base) begin
            fail($sformatf("DESC_BASE_LO(15) reads %h after a write of %h over %h (answered %0d)", value, new_base,
                           old_base, done));
          end
          shadow_descriptor[15].base[31:5] = value[31:5];
          check_descriptors(1, 3);
          read_expect(desc_address(15, 0), descriptor_word(shadow_descriptor[15], 0));
          read_expect(desc_address(15, 2), descriptor_word(shadow_descriptor[15], 2));
          read_expect(ADDR_CTRL, 32'd1);
        end
        drain();
      end
    end

    // register access at reset entry, at both parities of k+3
    for (int parity = 0; parity < 2; parity++) begin
      for (int offer = 0; offer < 3; offer++) begin
        reset_entry_access(parity, offer, 32'h5A00_0000 + 32'(3 * parity + offer) * 32'h0001_0020);
      end
    end
    valid_percent = 100;
    set_ready(100);
    drain();
    check_counters();
  endtask

  // FLUSH AND DESCRIPTOR CHANGE
  // A flush request closes the lookup ports until flush_busy clears. Every STATUS read that still
  // shows flush_busy proves the ports closed up to its own AR handshake.
  task automatic flush(input bit enable = 1);
    int id;
    bit done;
    logic [31:0] status;
    longint closed_from;
    longint closed_until;
    flush_accepts.delete();
    flush_watch = 1;
    id = axil_post(1, ADDR_CTRL, {30'd0, 1'b1, enable}, 4'hF);
    axil_wait(id, done);
    closed_from = axil_answered_at[id] + 8;
    closed_until = -1;
    for (int i = 0; i < 200; i++) begin
      id = axil_post(0, ADDR_STATUS, '0, 4'hF);
      axil_wait(id, done);
      status = axil_value[id];
      if (i == 0 && !status[2]) begin
        fail($sformatf("STATUS %h right after a flush request does not show flush_busy", status));
      end
      if (!status[2]) begin
        break;
      end
      closed_until = axil_accepted_at[id];
      wait_cycles(10);
    end
    if (status[2]) begin
      fail("STATUS.flush_busy still set long after the flush");
    end
    flush_watch = 0;
    foreach (flush_accepts[i]) begin
      if (flush_accepts[i] >= closed_from && flush_accepts[i] <= closed_until) begin
        fail($sformatf("lookup accepted at %0d while a flush was busy (%0d to %0d)", flush_accepts[i], closed_from,
                       closed_until));
      end
    end
  endtask

  task automatic wait_flush_done();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      axil_read(ADDR_STATUS, status);
      if (!status[2]) begin
        return;
      end
      wait_cycles(10);
    end
    fail("STATUS.flush_busy still set long after the flush");
  endtask

  task automatic test_flush();
    logic [31:0] cached [$];
    logic [31:0] slow [$];
    logic [31:0] status;
    int fetches_before [$];
    int count;
    logic [47:0] row;
    longint errors_before;
    watchdog_cycles = 50000;
    memory_settings(5, 40, 90, 90);
    set_ready(90);
    configure_table(1, 0, 2'd1, 48'h1000_1000_0000);
    configure_table(2, 1, 2'd3, 48'h1000_1100_0000);
    configure_table(3, 0, 2'd0, 48'h1000_1200_0000);
    configure_table(4, 1, 2'd1, 48'h1000_1300_0000);
    enable_block();
    for (int s = 0; s < SLICES; s++) begin
      find_keys(4, s, 2);
      foreach (found_keys[i]) begin
        cached.push_back(found_keys[i]);
        send(found_keys[i]);
      end
    end
    drain();

    // flush during traffic
    pool_tables = '{1, 2};
    send_random(200);
    wait_cycles(60);
    flush();
    read_expect(ADDR_CTRL, 32'h0000_0001);
    drain();

    // every row cached before the flush is fetched again
    foreach (cached[i]) begin
      row = row_address(shadow_descriptor[4], cached[i]);
      count = 0;
      foreach (burst_by_id[key_slice(cached[i])][k]) begin
        if (burst_log[burst_by_id[key_slice(cached[i])][k]].address == row) begin
          count++;
        end
      end
      fetches_before.push_back(count);
      send(cached[i]);
    end
    drain();
    foreach (cached[i]) begin
      row = row_address(shadow_descriptor[4], cached[i]);
      count = 0;
      foreach (burst_by_id[key_slice(cached[i])][k]) begin
        if (burst_log[burst_by_id[key_slice(cached[i])][k]].address == row) begin
          count++;
        end
      end
      if (count != fetches_before[i] + 1) begin
        fail($sformatf("key %h was fetched %0d times after the flush, expected once", cached[i],
                       count - fetches_before[i]));
      end
    end

    // descriptor change and flush with misses in flight: table 3 moves and changes format
    memory_settings(200, 300, 90, 90);
    for (int s = 0; s < SLICES; s++) begin
      find_keys(3, s, 3);
      foreach (found_keys[i]) begin
        slow.push_back(found_keys[i]);
        send(found_keys[i]);
      end
    end
    send_random(60);
    wait_cycles(40);
    errors_before = error_rows;
    axil_write(desc_address(3, 0), 32'd0);
    axil_write(desc_address(3, 1), 32'h0300_0000);
    axil_write(desc_address(3, 2), 32'h0000_1000);
    memory_settings(5, 40, 90, 90);
    axil_write(ADDR_CTRL, 32'h0000_0003);
    axil_write(desc_address(3, 0), 32'h0000_000B);
    wait_flush_done();
    foreach (slow[i]) begin
      send(slow[i]);
    end
    send_random(100);
    drain();
    if (error_rows != errors_before) begin
      fail($sformatf("%0d error beats for lookups accepted while their tables were enabled", error_rows - errors_before));
    end
    check_descriptors(1, 4);

    // a flush with nothing in flight, then a disabled block that keeps its ports closed
    flush();
    axil_write(ADDR_CTRL, 32'h0000_0000);
    send_random(20);
    wait_cycles(100);
    if (outstanding_total != 0) begin
      fail($sformatf("%0d lookups accepted while CTRL.enable is 0", outstanding_total));
    end
    enable_block();
    drain();
    set_ready(100);
    check_counters();
    check_idle_status();
  endtask

  // AXI4 ERRORS AND DISABLED TABLES
  task automatic test_errors();
    watchdog_cycles = 40000;
    memory_settings(4, 40, 90, 90, 25);
    set_ready(90);
    configure_table(1, 0, 2'd1, 48'h1000_1300_0000);
    configure_table(2, 1, 2'd3, 48'h0000_1400_0FA0);
    configure_table(4, 0, 2'd0, 48'h1000_1500_0000);
    configure_table(5, 1, 2'd1, 48'h1000_1600_0000, 0);
    configure_table(7, 1, 2'd2, 48'h1000_1700_0000);
    enable_block();
    pool_size = 120;
    pool_tables = '{1, 1, 2, 2, 4, 5, 6, 7};
    send_random(500);
    drain();
    axil_write(desc_address(7, 0), 32'd0);
    axil_write(desc_address(4, 0), 32'd0);
    send_random(300);
    drain();
    axil_write(desc_address(4, 0), 32'h0000_0001);
    u_memory.error_percent = 60;
    send_random(400);
    drain();
    u_memory.error_percent = 0;
    send_random(300);
    drain();
    $display("errors: %0d error beats, %0d rows", error_rows, data_rows);
    if (error_rows == 0) begin
      fail("no error beat seen");
    end
    set_ready(100);
    check_counters();
    check_idle_status();
  endtask

  // RANDOM TRAFFIC
  descriptor_t random_tables [6];

  task automatic configure_random_tables();
    for (int t = 0; t < 6; t++) begin
      configure_table(t, random_tables[t].wide, random_tables[t].length, random_tables[t].base, random_tables[t].enable);
    end
    enable_block();
  endtask

  task automatic test_random();
    watchdog_cycles = 80000;
    memory_settings(2 + random_below(10), 20 + random_below(80), 60 + random_below(41), 60 + random_below(41),
                    random_below(4));
    set_ready(50 + random_below(51));
    valid_percent = 60 + random_below(41);
    axil_skew = 1;
    u_memory.interleave = random_below(2);
    bready_percent = 70;
    rready_percent = 70;
    pool_tables.delete();
    for (int t = 0; t < 6; t++) begin
      random_tables[t].enable = t != 5;
      random_tables[t].wide = random_below(2);
      random_tables[t].length = 2'(random_below(4));
      random_tables[t].base = {4'(random_below(2)), 12'(random_below(4096)), 20'(random_below(1 << 20)),
                               7'(random_below(128)), 5'd0};
      pool_tables.push_back(t);
    end
    configure_random_tables();
    pool_size = 100 + random_below(300);
    send_random(1000);
    drain();
    check_counters();

    // bursts on a few slices, then a flush under traffic
    for (int s = 0; s < SLICES; s += 3) begin
      find_keys(0, s, 10);
      foreach (found_keys[i]) begin
        send(found_keys[i]);
        send(found_keys[i]);
      end
    end
    send_random(400);
    wait_cycles(100);
    flush();
    send_random(400);

    // each reset alone under traffic
    wait_cycles(50);
    pulse_reset(0, 1, 0.1 + 0.2 * real'(random_below(9)));
    send_random(400);
    wait_cycles(100 + random_below(200));
    pulse_reset(1, 0, 0.1 + 0.2 * real'(random_below(9)));
    configure_random_tables();
    send_random(600);
    drain();
    set_ready(100);
    check_counters();
    check_descriptors(0, 5);
    check_idle_status();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    cycle_trace = $test$plusargs("cycle_trace");
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = mix64(64'(seed) ^ 64'h5EED);
    u_memory.random_state = mix64(64'(seed) ^ 64'hFAB1);
    for (int t = 0; t < 16; t++) begin
      search_index[t] = 0;
    end
    clear_sets();
    self_test_reference();

    // power-on reset at the minimum length: eight clk and four ctrl_clk edges
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    #(8.3 * period_ns);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "formats": test_formats();
      "hot_row": test_hot_row();
      "held_channel": test_held_channel();
      "reset_axi": test_reset_axi();
      "reset_phases": test_reset_phases();
      "reset_transfers": test_reset_transfers();
      "flush": test_flush();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
