module erc_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import erc_pkg::*;

  localparam real CLK_PERIOD = 1.176;
  localparam int RESET_CTRL_CYCLES = 4;            // minimum reset length, both domains
  localparam int IDLE_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 4000;
  // Rows 0 to 7 of table 1 fall into slices 0 to 7. Rows 2184, 4369, 6553 and 8738 share slice 0 and
  // the set of row 0, so they take start words and ways 1, 2, 3 and then 0 again after row 0 is evicted.
  localparam int SHARED_SET_ROWS = 4;
  localparam logic [16*SHARED_SET_ROWS-1:0] SHARED_SET_INDICES = {16'd8738, 16'd6553, 16'd4369, 16'd2184};
  localparam int MISS_ROWS = SLICES + SHARED_SET_ROWS;
  localparam int HIT_ROWS = SLICES - 1 + SHARED_SET_ROWS;
  localparam logic [47:0] TABLE_BASE = 48'h0000_0010_0000;
  localparam int ROW_ELEMENTS = 16;                // wide, length code 0
  localparam int ROW_BEATS = (ROW_ELEMENTS + LANES - 1) / LANES;

  // DUT PINS
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic lk0_valid = 1'b0;
  logic lk0_ready;
  logic [KEY_W-1:0] lk0_key = '0;
  logic [TAG_W-1:0] lk0_tag = '0;
  logic lk1_valid = 1'b0;
  logic lk1_ready;
  logic [KEY_W-1:0] lk1_key = '0;
  logic [TAG_W-1:0] lk1_tag = '0;

  logic [SLICES-1:0] rsp_valid;
  logic [SLICES-1:0] rsp_ready = '1;
  logic [SLICES-1:0][RSP_DATA_W-1:0] rsp_data;
  logic [SLICES-1:0][LANES-1:0] rsp_keep;
  logic [SLICES-1:0][TAG_W-1:0] rsp_tag;
  logic [SLICES-1:0] rsp_port;
  logic [SLICES-1:0] rsp_last;
  logic [SLICES-1:0] rsp_err;

  logic m_axi_arvalid;
  logic m_axi_arready = 1'b1;
  logic [ADDR_W-1:0] m_axi_araddr;
  logic [2:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [2:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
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
    .lk0_valid      (lk0_valid),
    .lk0_ready      (lk0_ready),
    .lk0_key        (lk0_key),
    .lk0_tag        (lk0_tag),
    .lk1_valid      (lk1_valid),
    .lk1_ready      (lk1_ready),
    .lk1_key        (lk1_key),
    .lk1_tag        (lk1_tag),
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

  // CLOCKS
  // ctrl_clk toggles at every clk rising edge, so its rising edges fall on every second one.
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // VERDICT
  string fault = "none";
  bit checking = 0;
  bit failed = 0;
  longint cycle = 0;
  longint checks = 0;
  longint beats_seen = 0;
  int rows_seen = 0;
  int error_rows_seen = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("FOUR-STATE FAIL: %s at %0.3f ns (cycle %0d)", message, $realtime, cycle);
      $finish;
    end
  endtask

  task automatic check_known(input string name, input logic [255:0] value, input int width);
    logic [255:0] mask;
    mask = (width >= 256) ? '1 : ((256'd1 << width) - 256'd1);
    checks++;
    if ($isunknown(value & mask)) begin
      fail($sformatf("%s is %s", name, bit_string(value, width)));
    end
  endtask

  function automatic string bit_string(input logic [255:0] value, input int width);
    string text;
    text = "";
    for (int b = width - 1; b >= 0; b--) begin
      text = {text, $sformatf("%b", value[b])};
    end
    return text;
  endfunction

  function automatic logic [31:0] integer_to_fp32(input int value);
    int msb;
    logic [31:0] mantissa;
    if (value == 0) begin
      return 32'h0000_0000;
    end
    msb = 0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        msb = b;
      end
    end
    mantissa = 32'(value) << (23 - msb);
    return {1'b0, 8'(127 + msb), mantissa[22:0]};
  endfunction

  // Row contents from address bits 12:5 (the row index n): value byte k is 7n + k (mod 256), the scale
  // is 1.0 and the bias is n, so element k comes out as the integer (7n + k) mod 256 + n.
  function automatic logic [255:0] beat_data(input logic [47:0] address);
    logic [255:0] data;
    logic [31:0] bias;
    data = {32{8'hEE}};
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = 8'(address[12:5] * 8'd7 + 8'(k));
    end
    bias = integer_to_fp32(int'(address[12:5]));
    data[8*16 +: 16] = 16'h3F80;
    data[8*18 +: 16] = bias[31:16];
    return data;
  endfunction

  function automatic logic [31:0] expected_element(input logic [7:0] index, input int element);
    return integer_to_fp32(int'(8'(index * 8'd7 + 8'(element))) + int'(index));
  endfunction

  // OUTPUT CHECKS
  // Sampled at the falling edge of clk, half a cycle after every output has changed.
  logic [7:0] expected_index [256];            // row index bits 7:0
  bit expected_error [256];
  bit expected_port [256];
  int beat_count [SLICES];

  always @(negedge clk) begin
    if (checking) begin
      check_known("lk0_ready", 256'(lk0_ready), 1);
      check_known("lk1_ready", 256'(lk1_ready), 1);
      check_known("m_axi_arvalid", 256'(m_axi_arvalid), 1);
      check_known("m_axi_rready", 256'(m_axi_rready), 1);
      check_known("s_axil_awready", 256'(s_axil_awready), 1);
      check_known("s_axil_wready", 256'(s_axil_wready), 1);
      check_known("s_axil_bvalid", 256'(s_axil_bvalid), 1);
      check_known("s_axil_bresp", 256'(s_axil_bresp), 2);
      check_known("s_axil_arready", 256'(s_axil_arready), 1);
      check_known("s_axil_rvalid", 256'(s_axil_rvalid), 1);
      check_known("s_axil_rresp", 256'(s_axil_rresp), 2);
      check_known("scan_out", 256'(scan_out), CHAINS);

      for (int s = 0; s < SLICES; s++) begin
        check_known($sformatf("rsp%0d_valid", s), 256'(rsp_valid[s]), 1);
      end

      // Payload while valid
      if (m_axi_arvalid) begin
        check_known("m_axi_araddr", 256'(m_axi_araddr), ADDR_W);
        check_known("m_axi_arid", 256'(m_axi_arid), 3);
        check_known("m_axi_arlen", 256'(m_axi_arlen), 8);
        check_known("m_axi_arsize", 256'(m_axi_arsize), 3);
        check_known("m_axi_arburst", 256'(m_axi_arburst), 2);
      end
      if (s_axil_rvalid) begin
        check_known("s_axil_rdata", 256'(s_axil_rdata), 32);
      end

      for (int s = 0; s < SLICES; s++) begin
        if (rsp_valid[s]) begin
          check_response_beat(s);
        end
      end
    end
  end

  // A beat is taken at the next rising edge, because every rsp ready is held high.
  task automatic check_response_beat(input int s);
    logic [RSP_DATA_W-1:0] data;
    logic [LANES-1:0] keep;
    logic [TAG_W-1:0] tag;
    logic port;
    logic last;
    logic error;
    data = rsp_data[s];
    keep = rsp_keep[s];
    tag = rsp_tag[s];
    port = rsp_port[s];
    last = rsp_last[s];
    error = rsp_err[s];
    check_known($sformatf("rsp%0d_last", s), 256'(last), 1);
    check_known($sformatf("rsp%0d_err", s), 256'(error), 1);
    check_known($sformatf("rsp%0d_tag", s), 256'(tag), TAG_W);
    check_known($sformatf("rsp%0d_port", s), 256'(port), 1);
    check_known($sformatf("rsp%0d_keep", s), 256'(keep), LANES);
    beats_seen++;

    if (expected_port[tag] !== port) begin
      fail($sformatf("rsp%0d beat with tag %h has port %b", s, tag, port));
    end

    if (expected_error[tag]) begin
      if (!error || !last || keep != '0) begin
        fail($sformatf("rsp%0d error beat with tag %h has err %b last %b keep %b", s, tag, error, last, keep));
      end
      error_rows_seen++;
    end
    else begin
      check_data_beat(s, data, keep, tag, last, error);
    end
  endtask

  task automatic check_data_beat(input int s, input logic [RSP_DATA_W-1:0] data, input logic [LANES-1:0] keep,
                                 input logic [TAG_W-1:0] tag, input logic last, input logic error);
    int index;
    int element;
    logic [31:0] expected;
    logic [LANES-1:0] expected_keep;
    index = expected_index[tag];
    expected_keep = '1;
    if (beat_count[s] == ROW_BEATS - 1) begin
      expected_keep = LANES'((1 << (ROW_ELEMENTS - (ROW_BEATS - 1) * LANES)) - 1);
    end
    if (error || keep != expected_keep || last != (beat_count[s] == ROW_BEATS - 1)) begin
      fail($sformatf("rsp%0d beat %0d with tag %h has err %b last %b keep %b", s, beat_count[s], tag, error,
                     last, keep));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (keep[lane]) begin
        check_known($sformatf("rsp%0d_data lane %0d", s, lane), 256'(data[32*lane +: 32]), 32);
        element = beat_count[s] * LANES + lane;
        expected = expected_element(8'(index), element);
        if (data[32*lane +: 32] !== expected) begin
          fail($sformatf("rsp%0d row %0d element %0d is %h, expected %h", s, index, element,
                         data[32*lane +: 32], expected));
        end
      end
    end
    if (last) begin
      beat_count[s] = 0;
      rows_seen++;
    end
    else begin
      beat_count[s]++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
    end
  end

  // AXI4 READ RESPONDER
  // ARREADY stays high. Each burst is answered in order, four cycles after its AR, one beat per cycle.
  logic [47:0] burst_address [16];
  logic [2:0] burst_id [16];
  int burst_beats [16];
  longint burst_due [16];
  int burst_head = 0;
  int burst_tail = 0;
  int burst_beat = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_head <= 0;
      burst_tail <= 0;
      burst_beat <= 0;
      m_axi_rvalid <= 1'b0;
    end
    else begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_address[burst_tail % 16] <= m_axi_araddr;
        burst_id[burst_tail % 16] <= m_axi_arid;
        burst_beats[burst_tail % 16] <= int'(m_axi_arlen) + 1;
        burst_due[burst_tail % 16] <= cycle + 4;
        burst_tail <= burst_tail + 1;
      end

      if (m_axi_rvalid && !m_axi_rready) begin
        m_axi_rvalid <= 1'b1;
      end
      else if (burst_head != burst_tail && cycle >= burst_due[burst_head % 16]) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= burst_id[burst_head % 16];
        m_axi_rdata <= beat_data(burst_address[burst_head % 16] + 48'(32 * burst_beat));
        m_axi_rresp <= 2'b00;
        m_axi_rlast <= burst_beat == burst_beats[burst_head % 16] - 1;
        if (burst_beat == burst_beats[burst_head % 16] - 1) begin
          burst_beat <= 0;
          burst_head <= burst_head + 1;
        end
        else begin
          burst_beat <= burst_beat + 1;
        end
      end
      else begin
        m_axi_rvalid <= 1'b0;
      end
    end
  end

  // AXI4-LITE MANAGER
  // Inputs change at a falling edge of clk inside the first half of a ctrl_clk cycle.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    @(posedge ctrl_clk);
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    aw_done = 0;
    w_done = 0;
    while (!(aw_done && w_done)) begin
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now = s_axil_wvalid && s_axil_wready;
      @(posedge ctrl_clk);
      @(negedge clk);
      if (aw_now) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
    end
    while (!s_axil_bvalid) begin
      @(posedge ctrl_clk);
      @(negedge clk);
    end
    @(posedge ctrl_clk);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge ctrl_clk);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (!s_axil_arready) begin
      @(posedge ctrl_clk);
      @(negedge clk);
    end
    @(posedge ctrl_clk);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge ctrl_clk);
      @(negedge clk);
    end
    data = s_axil_rdata;
    @(posedge ctrl_clk);
  endtask

  // LOOKUPS
  task automatic lookup(input int port, input logic [31:0] key, input logic [TAG_W-1:0] tag);
    bit ready_now;
    @(negedge clk);
    if (port == 0) begin
      lk0_valid = 1'b1;
      lk0_key = key;
      lk0_tag = tag;
    end
    else begin
      lk1_valid = 1'b1;
      lk1_key = key;
      lk1_tag = tag;
    end
    ready_now = (port == 0) ? lk0_ready : lk1_ready;
    @(posedge clk);
    while (!ready_now) begin
      @(negedge clk);
      ready_now = (port == 0) ? lk0_ready : lk1_ready;
      @(posedge clk);
    end
    @(negedge clk);
    if (port == 0) begin
      lk0_valid = 1'b0;
    end
    else begin
      lk1_valid = 1'b0;
    end
  endtask

  task automatic send_row(input int port, input int index, inout int tag);
    expected_index[tag] = 8'(index);
    expected_error[tag] = 0;
    expected_port[tag] = 1'(port);
    lookup(port, {4'd1, 28'(index)}, 8'(tag));
    tag++;
  endtask

  task automatic wait_rows(input int total);
    while (rows_seen + error_rows_seen < total) begin
      @(posedge clk);
    end
  endtask

  // RESET
  // Both pins are low from time 0 for exactly the minimum length and rise at a falling edge of clk.
  // Checks start after the last ctrl_clk rising edge inside that time, when both resets have acted.
  // Two fault modes leave one domain without any reset, so its flops stay unknown.
  initial begin
    repeat (RESET_CTRL_CYCLES) begin
      @(posedge ctrl_clk);
    end
    checking = 1;
  end

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "skip_ctrl_reset" && fault != "skip_clk_reset"
        && fault != "x_after_reset") begin
      $display("FOUR-STATE FAIL: unknown fault mode %s", fault);
      $finish;
    end
    if (fault == "skip_ctrl_reset") begin
      ctrl_rst_n = 1'b1;
    end
    if (fault == "skip_clk_reset") begin
      rst_n = 1'b1;
    end
    #(RESET_CTRL_CYCLES * 2 * CLK_PERIOD);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  end

  // One cycle of an unknown response valid in slice 3, well after reset
  initial begin
    wait (fault == "x_after_reset" && cycle == 100);
    @(posedge clk);
    #0.1;
    force dut.u_slice3.u_datapath.u_response.out_valid = 1'bx;
    @(negedge clk);
    #0.1;
    release dut.u_slice3.u_datapath.u_response.out_valid;
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int waited;
    int tag;
    int hits;
    int misses;
    $display("fault mode: %s, %0d lanes, %0d beats per row", fault, LANES, ROW_BEATS);
    wait (rst_n && ctrl_rst_n);

    // Idle after reset
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end

    axil_read(12'h008, value);
    if (value !== {16'd0, 4'(PORTS), 4'(SLICES), 8'(LANES)}) begin
      fail($sformatf("CONFIG reads %h", value));
    end

    // Table 1 enabled, wide, length code 0
    axil_write(12'h114, 32'(TABLE_BASE[31:0]));
    axil_write(12'h118, 32'(TABLE_BASE[47:32]));
    axil_write(12'h110, 32'h0000_0003);
    axil_write(12'h000, 32'h0000_0001);

    waited = 0;
    do begin
      axil_read(12'h004, value);
      waited++;
    end while (value[1] && waited < 200);
    if (value[1]) begin
      fail("STATUS.initializing stays 1");
    end
    $display("sweep done at cycle %0d", cycle);

    // Misses on both ports and one lookup of a disabled table, then hits
    tag = 0;
    for (int i = 0; i < SLICES; i++) begin
      send_row(i % 2, i, tag);
    end
    for (int i = 0; i < SHARED_SET_ROWS; i++) begin
      send_row(i % 2, int'(SHARED_SET_INDICES[16*i +: 16]), tag);
    end
    expected_error[tag] = 1;
    expected_port[tag] = 1'b0;
    lookup(0, {4'd2, 28'd5}, 8'(tag));
    tag++;
    wait_rows(tag);
    $display("misses answered at cycle %0d", cycle);

    for (int i = 0; i < SHARED_SET_ROWS; i++) begin
      send_row(i % 2, int'(SHARED_SET_INDICES[16*i +: 16]), tag);
    end
    for (int i = 1; i < SLICES; i++) begin
      send_row(i % 2, i, tag);
    end
    wait_rows(tag);
    $display("hits answered at cycle %0d", cycle);

    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end
    axil_read(12'h004, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after the traffic", value));
    end

    // The second pass must have hit
    hits = 0;
    misses = 0;
    for (int s = 0; s < SLICES; s++) begin
      axil_read(12'(12'h200 + 8 * s), value);
      hits += value;
      axil_read(12'(12'h204 + 8 * s), value);
      misses += value;
    end
    if (hits != HIT_ROWS || misses != MISS_ROWS) begin
      fail($sformatf("counters show %0d hits and %0d misses, expected %0d and %0d", hits, misses, HIT_ROWS,
                     MISS_ROWS));
    end

    $display("FOUR-STATE PASS: %0d output checks in %0d cycles, %0d rows (%0d hits, %0d misses), %0d error rows, %0d beats",
             checks, cycle, rows_seen, hits, misses, error_rows_seen, beats_seen);
    $finish;
  end

endmodule
