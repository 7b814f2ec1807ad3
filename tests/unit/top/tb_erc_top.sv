// Unit bench of erc_top with behavioural slices and a simple AXI4 memory.
`timescale 1ps / 1ps

module tb_erc_top;
  import erc_pkg::*;
  import tb_top_pkg::*;

  localparam int CLK_HALF = int'(CLK_PERIOD / 2);

  // CLOCKS AND RESETS
  // ctrl_clk toggles on every clk rising edge, so its rising edges line up with every second one.
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  int unsigned cycle = 0;

  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;
  logic [1:0]            lk_valid;
  logic [1:0]            lk_ready;
  logic [1:0][31:0]      lk_key;
  logic [1:0][7:0]       lk_tag;
  logic [7:0]            rsp_valid;
  logic [7:0]            rsp_ready;
  logic [7:0][RSP_DATA_W-1:0] rsp_data;
  logic [7:0][LANES-1:0] rsp_keep;
  logic [7:0][7:0]       rsp_tag;
  logic [7:0]            rsp_port;
  logic [7:0]            rsp_last;
  logic [7:0]            rsp_err;
  logic                  m_axi_arvalid;
  logic                  m_axi_arready;
  logic [47:0]           m_axi_araddr;
  logic [2:0]            m_axi_arid;
  logic [7:0]            m_axi_arlen;
  logic [2:0]            m_axi_arsize;
  logic [1:0]            m_axi_arburst;
  logic                  m_axi_rvalid;
  logic                  m_axi_rready;
  logic [255:0]          m_axi_rdata;
  logic [2:0]            m_axi_rid;
  logic [1:0]            m_axi_rresp;
  logic                  m_axi_rlast;
  logic                  s_axil_awvalid = 1'b0;
  logic                  s_axil_awready;
  logic [11:0]           s_axil_awaddr = '0;
  logic                  s_axil_wvalid = 1'b0;
  logic                  s_axil_wready;
  logic [31:0]           s_axil_wdata = '0;
  logic [3:0]            s_axil_wstrb = '0;
  logic                  s_axil_bvalid;
  logic                  s_axil_bready = 1'b0;
  logic [1:0]            s_axil_bresp;
  logic                  s_axil_arvalid = 1'b0;
  logic                  s_axil_arready;
  logic [11:0]           s_axil_araddr = '0;
  logic                  s_axil_rvalid;
  logic                  s_axil_rready = 1'b0;
  logic [31:0]           s_axil_rdata;
  logic [1:0]            s_axil_rresp;

  int unsigned arready_percent = 70;
  int unsigned rvalid_percent = 80;
  int unsigned memory_latency = 10;

  erc_top u_top (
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
    .rsp0_valid (rsp_valid[0]), .rsp0_ready (rsp_ready[0]), .rsp0_data (rsp_data[0]), .rsp0_keep (rsp_keep[0]),
    .rsp0_tag (rsp_tag[0]), .rsp0_port (rsp_port[0]), .rsp0_last (rsp_last[0]), .rsp0_err (rsp_err[0]),
    .rsp1_valid (rsp_valid[1]), .rsp1_ready (rsp_ready[1]), .rsp1_data (rsp_data[1]), .rsp1_keep (rsp_keep[1]),
    .rsp1_tag (rsp_tag[1]), .rsp1_port (rsp_port[1]), .rsp1_last (rsp_last[1]), .rsp1_err (rsp_err[1]),
    .rsp2_valid (rsp_valid[2]), .rsp2_ready (rsp_ready[2]), .rsp2_data (rsp_data[2]), .rsp2_keep (rsp_keep[2]),
    .rsp2_tag (rsp_tag[2]), .rsp2_port (rsp_port[2]), .rsp2_last (rsp_last[2]), .rsp2_err (rsp_err[2]),
    .rsp3_valid (rsp_valid[3]), .rsp3_ready (rsp_ready[3]), .rsp3_data (rsp_data[3]), .rsp3_keep (rsp_keep[3]),
    .rsp3_tag (rsp_tag[3]), .rsp3_port (rsp_port[3]), .rsp3_last (rsp_last[3]), .rsp3_err (rsp_err[3]),
    .rsp4_valid (rsp_valid[4]), .rsp4_ready (rsp_ready[4]), .rsp4_data (rsp_data[4]), .rsp4_keep (rsp_keep[4]),
    .rsp4_tag (rsp_tag[4]), .rsp4_port (rsp_port[4]), .rsp4_last (rsp_last[4]), .rsp4_err (rsp_err[4]),
    .rsp5_valid (rsp_valid[5]), .rsp5_ready (rsp_ready[5]), .rsp5_data (rsp_data[5]), .rsp5_keep (rsp_keep[5]),
    .rsp5_tag (rsp_tag[5]), .rsp5_port (rsp_port[5]), .rsp5_last (rsp_last[5]), .rsp5_err (rsp_err[5]),
    .rsp6_valid (rsp_valid[6]), .rsp6_ready (rsp_ready[6]), .rsp6_data (rsp_data[6]), .rsp6_keep (rsp_keep[6]),
    .rsp6_tag (rsp_tag[6]), .rsp6_port (rsp_port[6]), .rsp6_last (rsp_last[6]), .rsp6_err (rsp_err[6]),
    .rsp7_valid (rsp_valid[7]), .rsp7_ready (rsp_ready[7]), .rsp7_data (rsp_data[7]), .rsp7_keep (rsp_keep[7]),
    .rsp7_tag (rsp_tag[7]), .rsp7_port (rsp_port[7]), .rsp7_last (rsp_last[7]), .rsp7_err (rsp_err[7]),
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

  // The fabric's port resets with rst_n, its ARESETn.
  tb_memory u_memory (
    .clk             (clk),
    .aresetn         (rst_n),
    .arvalid         (m_axi_arvalid),
    .arready         (m_axi_arready),
    .araddr          (m_axi_araddr),
    .arid            (m_axi_arid),
    .arlen           (m_axi_arlen),
    .arsize          (m_axi_arsize),
    .arburst         (m_axi_arburst),
    .rvalid          (m_axi_rvalid),
    .rready          (m_axi_rready),
    .rdata           (m_axi_rdata),
    .rid             (m_axi_rid),
    .rresp           (m_axi_rresp),
    .rlast           (m_axi_rlast),
    .arready_percent (arready_percent),
    .rvalid_percent  (rvalid_percent),
    .latency         (memory_latency)
  );

  // TABLE MODEL
  // What the bench has written to the descriptors, used to predict every accepted lookup.
  logic [15:0]       table_enable = '0;
  logic [15:0]       table_wide = '0;
  logic [15:0][1:0]  table_length = '0;
  logic [15:0][42:0] table_base = '0;
  int unsigned       table_index_range [16];
  int unsigned       table_weight [16];

  typedef struct packed {
    logic [2:0]  slice;
    logic [28:0] hash;
    logic        error;
    logic        wide;
    logic [1:0]  length;
    logic [42:0] addr;
  } expect_t;

  expect_t     expected [2][256];
  bit          outstanding [2][256];
  int unsigned outstanding_count = 0;
  int unsigned accepted_count = 0;
  int unsigned answered_count = 0;
  int unsigned error_answers = 0;
  int unsigned hits_seen [8];
  int unsigned misses_seen [8];
  bit          traffic_on = 1'b0;
  int unsigned valid_percent = 60;
  int unsigned ready_percent [8];

  function automatic expect_t predict(logic [31:0] key);
    expect_t e;
    logic [31:0] h;
    logic [3:0] t;
    h = row_hash(key);
    t = key[31:28];
    e.slice = h[2:0];
    e.hash = h[31:3];
    e.error = !table_enable[t];
    e.wide = table_wide[t];
    e.length = table_length[t];
    e.addr = row_address(table_base[t], table_length[t], key[27:0]);
    return e;
  endfunction

  function automatic logic [31:0] random_key();
    int unsigned total;
    int unsigned pick;
    logic [3:0] t;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total += table_weight[i];
    end
    pick = $urandom % total;
    t = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (pick < table_weight[i]) begin
        t = 4'(i);
        break;
      end
      pick -= table_weight[i];
    end
    if (table_index_range[t] == 0) begin
      return {t, 28'($urandom)};
    end
    return {t, 28'($urandom % table_index_range[t])};
  endfunction

  // LOOKUP DRIVERS
  // A port keeps its request until it is taken, and never has two lookups out under one tag.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (lk_valid[p] && lk_ready[p]) begin
        expected[p][lk_tag[p]] = predict(lk_key[p]);
        outstanding[p][lk_tag[p]] = 1'b1;
        outstanding_count++;
        accepted_count++;
      end
      if (!lk_valid[p] || lk_ready[p]) begin
        logic [7:0] tag;
        bit found;
        found = 1'b0;
        tag = 8'($urandom);
        for (int k = 0; k < 256; k++) begin
          if (!found && !outstanding[p][8'(tag + 8'(k))] && !(lk_valid[p] && lk_ready[p] && lk_tag[p] == 8'(tag + 8'(k)))) begin
            tag = 8'(tag + 8'(k));
            found = 1'b1;
          end
        end
        if (traffic_on && found && ($urandom % 100) < valid_percent) begin
          lk_valid[p] <= 1'b1;
          lk_key[p] <= random_key();
          lk_tag[p] <= tag;
        end else begin
          lk_valid[p] <= 1'b0;
        end
      end
    end
  end

  // REQUEST LATENCY
  // A lookup taken at edge E0 is in the router register after E1 and in the strip register after
  // E2, so the slice sees req_valid at E3. Credit stalls and a busy input stage only add to that.
  int unsigned accept_cycle [2][256];
  int unsigned fastest [2] = '{1000, 1000};

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (checks_on && lk_valid[p] && lk_ready[p]) begin
        accept_cycle[p][lk_tag[p]] = cycle;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (checks_on && u_top.reset_n) begin
        if (u_top.req0_valid[s]) begin
          check_latency(0, u_top.req0_tag[s]);
        end
        if (u_top.req1_valid[s]) begin
          check_latency(1, u_top.req1_tag[s]);
        end
      end
    end
  end

  function automatic void check_latency(int p, logic [7:0] tag);
    int unsigned latency;
    latency = cycle - accept_cycle[p][tag];
    if (latency < 3) begin
      fail($sformatf("port %0d tag %0d reached its slice %0d cycles after it was taken", p, tag, latency));
    end
    if (latency < fastest[p]) begin
      fastest[p] = latency;
    end
  endfunction

  // RESPONSE CHECK
  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (checks_on && rsp_valid[s] && rsp_ready[s]) begin
        logic p;
        logic [7:0] tag;
        expect_t e;
        p = rsp_port[s];
        tag = rsp_tag[s];
        e = expected[p][tag];
        if (!outstanding[p][tag]) begin
          fail($sformatf("slice %0d answered port %0d tag %0d, which is not outstanding", s, p, tag));
        end else begin
          outstanding[p][tag] = 1'b0;
          outstanding_count--;
          answered_count++;
          if (e.slice != 3'(s)) begin
            fail($sformatf("port %0d tag %0d went to slice %0d, expected %0d", p, tag, s, e.slice));
          end
          if (rsp_data[s][28:0] != e.hash) begin
            fail($sformatf("port %0d tag %0d hash %h, expected %h", p, tag, rsp_data[s][28:0], e.hash));
          end
          if (rsp_data[s][75] != e.error) begin
            fail($sformatf("port %0d tag %0d req_error %0d, expected %0d", p, tag, rsp_data[s][75], e.error));
          end
          if (!e.error) begin
            if (rsp_data[s][71:29] != e.addr) begin
              fail($sformatf("port %0d tag %0d row address %h, expected %h", p, tag, rsp_data[s][71:29], e.addr));
            end
            if (rsp_data[s][72] != e.wide || rsp_data[s][74:73] != e.length) begin
              fail($sformatf("port %0d tag %0d format %0d/%0d, expected %0d/%0d", p, tag, rsp_data[s][72],
                             rsp_data[s][74:73], e.wide, e.length));
            end
            if (rsp_data[s][77] != beat_is_error(e.addr) && rsp_data[s][76] == 1'b0) begin
              fail($sformatf("port %0d tag %0d fill error flag %0d", p, tag, rsp_data[s][77]));
            end
            if (rsp_data[s][76]) begin
              hits_seen[s]++;
            end else begin
              misses_seen[s]++;
            end
          end
          if (rsp_err[s]) begin
            error_answers++;
          end
        end
      end
      rsp_ready[s] <= ($urandom % 100) < ready_percent[s];
    end
  end

  // Random power-up state runs free until the power-up reset has been held long enough.
  bit checks_on = 1'b0;

  // RESET MODEL
  // rst_n falling between clk edges k and k+1 makes c the first ctrl_clk edge at or after k+3. The
  // AXI4-Lite readies can be high at c at the latest and are low from c+2, and the clk domain's
  // resets act from c+5. rst_n rising between r and r+1 makes d the first ctrl_clk edge at or after
  // r+3, so the resets act up to d+4 and the readies can be high again from d+6.
  longint port_last_open = 2;              // c
  longint port_closed_to = NEVER;          // d+4
  longint ctrl_reset_from = 4;             // ctrl_clk domain resets acting, in clk edges
  longint ctrl_reset_to = NEVER;

  function automatic longint ctrl_edge_at_or_after(longint clk_edge_number);
    return clk_edge_number + (clk_edge_number & 1);
  endfunction

  function automatic longint ctrl_edge_at_or_before(longint clk_edge_number);
    return clk_edge_number - (clk_edge_number & 1);
  endfunction

  function automatic bit port_closed(longint clk_edge_number);
    return clk_edge_number >= port_last_open + 2 && clk_edge_number <= port_closed_to;
  endfunction

  function automatic bit ctrl_in_reset(longint clk_edge_number);
    return clk_edge_number >= ctrl_reset_from && clk_edge_number <= ctrl_reset_to;
  endfunction

  always @(negedge rst_n) begin
    port_last_open = ctrl_edge_at_or_after(clk_edge() + 3);
    port_closed_to = NEVER;
    domain_reset_from = port_last_open + 5;
    domain_reset_to = NEVER;
  end

  always @(posedge rst_n) begin
    port_closed_to = ctrl_edge_at_or_after(clk_edge() + 3) + 4;
    domain_reset_to = port_closed_to;
  end

  // The ctrl_clk domain enters reset at the second ctrl_clk edge after its pin falls, and its resets
  // act from the edge after that.
  always @(negedge ctrl_rst_n) begin
    ctrl_reset_from = ctrl_edge_at_or_before(clk_edge()) + 6;
    ctrl_reset_to = NEVER;
  end

  always @(posedge ctrl_rst_n) begin
    ctrl_reset_to = ctrl_edge_at_or_before(clk_edge()) + 4;
  end

  // CLK DOMAIN RESET RULES
  // Every handshake output of the clk domain is low while its resets act, and ARVALID also while
  // the rst_n pin is low.
  always @(posedge clk) begin
    longint now;
    now = clk_edge();
    if (checks_on && !rst_n && m_axi_arvalid) begin
      fail($sformatf("ARVALID high at clk edge %0d with rst_n low", now));
    end
    if (checks_on && domain_in_reset(now)) begin
      if (lk_ready != 2'b00) begin
        fail($sformatf("lookup ready high at clk edge %0d in reset", now));
      end
      if (rsp_valid != 8'h00) begin
        fail($sformatf("response valid %b at clk edge %0d in reset", rsp_valid, now));
      end
      if (m_axi_arvalid) begin
        fail($sformatf("ARVALID high at clk edge %0d in reset", now));
      end
      if (m_axi_rready) begin
        fail($sformatf("RREADY high at clk edge %0d in reset", now));
      end
    end
  end

  // Once offered, a row beat stays with its payload until it is taken, unless the reset takes it.
  logic [7:0]                 rsp_owed = '0;
  logic [7:0][RSP_DATA_W-1:0] rsp_data_owed;
  logic [7:0][LANES-1:0]      rsp_keep_owed;
  logic [7:0][7:0]            rsp_tag_owed;
  logic [7:0][2:0]            rsp_flags_owed;

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (checks_on && rsp_owed[s] && !domain_in_reset(clk_edge())) begin
        if (!rsp_valid[s]) begin
          fail($sformatf("response valid %0d fell without a handshake at clk edge %0d", s, clk_edge()));
        end else if (rsp_data[s] != rsp_data_owed[s] || rsp_keep[s] != rsp_keep_owed[s]
                     || rsp_tag[s] != rsp_tag_owed[s]
                     || {rsp_port[s], rsp_last[s], rsp_err[s]} != rsp_flags_owed[s]) begin
          fail($sformatf("response %0d changed before its handshake at clk edge %0d", s, clk_edge()));
        end
      end
      rsp_owed[s] <= rsp_valid[s] && !rsp_ready[s];
      rsp_data_owed[s] <= rsp_data[s];
      rsp_keep_owed[s] <= rsp_keep[s];
      rsp_tag_owed[s] <= rsp_tag[s];
      rsp_flags_owed[s] <= {rsp_port[s], rsp_last[s], rsp_err[s]};
    end
  end

  // AXI4-LITE RESET RULES
  always @(posedge ctrl_clk) begin
    longint now;
    bit request_taken;
    bit ready_high;
    now = clk_edge();
    request_taken = (s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
                    || (s_axil_arvalid && s_axil_arready);
    ready_high = s_axil_awready || s_axil_wready || s_axil_arready;
    if (checks_on) begin
      if (request_taken && domain_in_reset(now)) begin
        fail($sformatf("AXI4-Lite request taken at clk edge %0d while the clk domain is in reset", now));
      end
      if (ready_high && port_closed(now)) begin
        fail($sformatf("AXI4-Lite ready high at clk edge %0d, closed from %0d to %0d for rst_n", now,
                       port_last_open + 2, port_closed_to));
      end
      if (ready_high && ctrl_in_reset(now)) begin
        fail($sformatf("AXI4-Lite ready high at clk edge %0d in ctrl_clk reset", now));
      end
      if (!ctrl_rst_n && (s_axil_bvalid || s_axil_rvalid)) begin
        fail($sformatf("BVALID or RVALID high at clk edge %0d with ctrl_rst_n low", now));
      end
      if (ctrl_in_reset(now) && (s_axil_bvalid || s_axil_rvalid)) begin
        fail($sformatf("BVALID or RVALID high at clk edge %0d in ctrl_clk reset", now));
      end
    end
  end

  // Once offered, a response stays until it is taken while ctrl_rst_n is high.
  logic bvalid_owed = 1'b0;
  logic rvalid_owed = 1'b0;

  always @(posedge ctrl_clk) begin
    if (checks_on && ctrl_rst_n) begin
      if (bvalid_owed && !s_axil_bvalid) begin
        fail("BVALID fell without a handshake");
      end
      if (rvalid_owed && !s_axil_rvalid) begin
        fail("RVALID fell without a handshake");
      end
    end
    bvalid_owed <= s_axil_bvalid && !s_axil_bready;
    rvalid_owed <= s_axil_rvalid && !s_axil_rready;
  end

  // WRITE STROBES
  // Every clk-domain write must belong to a write that the port accepted and has not yet used.
  typedef struct packed {
    logic [11:2] addr;
    logic [31:0] data;
    longint      taken;                    // clk edge of the later of its two handshakes
    bit          droppable;                // ctrl_rst_n came after it
  } write_t;

  write_t      accepted_writes [$];
  logic [11:2] aw_seen [$];
  logic [31:0] w_seen [$];
  logic [3:0]  wstrb_seen [$];
  int unsigned strobes = 0;

  always @(posedge ctrl_clk) begin
    if (ctrl_in_reset(clk_edge())) begin
      aw_seen.delete();
      w_seen.delete();
      wstrb_seen.delete();
      foreach (accepted_writes[i]) begin
        accepted_writes[i].droppable = 1'b1;
      end
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_seen.push_back(s_axil_awaddr[11:2]);
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_seen.push_back(s_axil_wdata);
        wstrb_seen.push_back(s_axil_wstrb);
      end
      if (aw_seen.size() != 0 && w_seen.size() != 0) begin
        write_t w;
        w.addr = aw_seen.pop_front();
        w.data = w_seen.pop_front();
        w.taken = clk_edge();
        w.droppable = 1'b0;
        if (wstrb_seen.pop_front() == 4'hf) begin
          accepted_writes.push_back(w);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checks_on && u_top.reset_n && u_top.u_control.write_strobe) begin
      int found;
      found = -1;
      strobes++;
      foreach (accepted_writes[i]) begin
        if (found < 0 && accepted_writes[i].addr == u_top.bus_write_address
            && accepted_writes[i].data == u_top.bus_write_data) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("register write to %h with %h that no accepted write asked for",
                       {u_top.bus_write_address, 2'b00}, u_top.bus_write_data));
      end else begin
        for (int i = 0; i <= found; i++) begin
          void'(accepted_writes.pop_front());
        end
      end
    end
  end

  // A write taken by the last edge before the port closes for rst_n lands before the reset acts.
  // The reset then clears every register, so the bench forgets the rest.
  always @(posedge clk) begin
    if (checks_on && clk_edge() == domain_reset_from) begin
      foreach (accepted_writes[i]) begin
        if (!accepted_writes[i].droppable && accepted_writes[i].taken <= port_last_open) begin
          fail($sformatf("write to %h taken at clk edge %0d was lost in the rst_n reset from edge %0d",
                         {accepted_writes[i].addr, 2'b00}, accepted_writes[i].taken, domain_reset_from));
        end
      end
      accepted_writes.delete();
    end
  end

  // ARBITER REFERENCE
  int unsigned last_grant = 7;
  int unsigned grants_checked = 0;

  always @(posedge clk) begin
    if (!u_top.reset_n) begin
      last_grant = 7;
    end else if (checks_on && u_top.u_read_manager.take) begin
      int unsigned want;
      want = 8;
      for (int k = 1; k <= 8; k++) begin
        if (want == 8 && u_top.u_read_manager.head_valid[(last_grant + k) % 8]) begin
          want = (last_grant + k) % 8;
        end
      end
      if (want != u_top.u_read_manager.grant_index) begin
        fail($sformatf("arbiter granted %0d, expected %0d", u_top.u_read_manager.grant_index, want));
      end
      grants_checked++;
      last_grant = u_top.u_read_manager.grant_index;
    end
  end

  // SCAN PORTS
  // The RTL is the design before scan insertion, so every scan_out bit is low (doc/interface.rst,
  // Ports). Checked at every clk edge; the bench holds scan_en and test_mode low throughout. The
  // bench's slices tie their own bits low, so the top's three bits are the ones read from the top's RTL.
  always @(posedge clk) begin
    if (scan_out != '0) begin
      fail($sformatf("scan_out is %h before scan insertion, expected 0", scan_out));
    end
  end

  // FLUSH RULES
  // Ready falls one cycle after flush_busy rises; after that no lookup may be taken.
  logic flush_busy_before = 1'b0;
  int unsigned flushes_started = 0;

  always @(posedge clk) begin
    if (checks_on && u_top.reset_n && u_top.u_control.flush_busy && flush_busy_before
        && ((lk_valid[0] && lk_ready[0]) || (lk_valid[1] && lk_ready[1]))) begin
      fail("lookup accepted during a flush");
    end
    if (checks_on && u_top.reset_n && u_top.u_control.flush_start) begin
      flushes_started++;
    end
    flush_busy_before <= u_top.u_control.flush_busy;
  end

  // R BACKPRESSURE
  int unsigned r_stalls = 0;

  always @(posedge clk) begin
    if (checks_on && u_top.reset_n && m_axi_rvalid && !m_axi_rready) begin
      r_stalls++;
    end
  end

  // FILL BUS RULES
  always @(posedge clk) begin
    if (checks_on && u_top.reset_n) begin
      if ($countones(u_top.centre_fill_valid) > 1) begin
        fail("fill bus sent two beats in one cycle");
      end
    end
  end

  // AXI4-LITE MANAGER
  // Handshakes are sampled by an always block at the edge, and the tasks read them 1 ps later,
  // so a task never sees a value from after the edge.
  bit          aw_done_at_edge;
  bit          w_done_at_edge;
  bit          b_done_at_edge;
  bit          ar_done_at_edge;
  bit          r_done_at_edge;
  logic [31:0] rdata_at_edge;
  logic [1:0]  bresp_at_edge;
  logic [1:0]  rresp_at_edge;
  longint      aw_taken_edge = -1;         // clk edge of the last handshake on each channel
  longint      w_taken_edge = -1;
  longint      ar_taken_edge = -1;

  always @(posedge ctrl_clk) begin
    aw_done_at_edge = s_axil_awvalid && s_axil_awready;
    w_done_at_edge = s_axil_wvalid && s_axil_wready;
    b_done_at_edge = s_axil_bvalid && s_axil_bready;
    ar_done_at_edge = s_axil_arvalid && s_axil_arready;
    r_done_at_edge = s_axil_rvalid && s_axil_rready;
    rdata_at_edge = s_axil_rdata;
    bresp_at_edge = s_axil_bresp;
    rresp_at_edge = s_axil_rresp;
    if (aw_done_at_edge) begin
      aw_taken_edge = clk_edge();
    end
    if (w_done_at_edge) begin
      w_taken_edge = clk_edge();
    end
    if (ar_done_at_edge) begin
      ar_taken_edge = clk_edge();
    end
  end

  int response_hold = 0;                     // extra ctrl_clk cycles before BREADY or RREADY
  int data_lag = 0;                          // extra ctrl_clk cycles before WVALID

  task automatic ctrl_edge();
    @(posedge ctrl_clk);
    #1;
  endtask

  // Stops at once when ctrl_rst_n asserts, as the manager resets with the port.
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output bit ok);
    int aw_wait;
    int w_wait;
    int b_wait;
    bit aw_done;
    bit w_done;
    int guard;
    #1;
    aw_wait = int'($urandom % 3);
    w_wait = int'($urandom % 3) + data_lag;
    b_wait = int'($urandom % 3) + response_hold;
    aw_done = 1'b0;
    w_done = 1'b0;
    ok = 1'b0;
    guard = 0;
    while (!(aw_done && w_done)) begin
      s_axil_awvalid <= !aw_done && (aw_wait == 0);
      s_axil_awaddr <= addr;
      s_axil_wvalid <= !w_done && (w_wait == 0);
      s_axil_wdata <= data;
      s_axil_wstrb <= strb;
      ctrl_edge();
      if (!ctrl_rst_n) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        return;
      end
      if (aw_done_at_edge) begin
        aw_done = 1'b1;
      end
      if (w_done_at_edge) begin
        w_done = 1'b1;
      end
      if (aw_wait != 0) begin
        aw_wait--;
      end
      if (w_wait != 0) begin
        w_wait--;
      end
      guard++;
      if (guard > 2000) begin
        fail($sformatf("write to %h not accepted", addr));
        return;
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    while (1) begin
      s_axil_bready <= (b_wait == 0);
      ctrl_edge();
      if (!ctrl_rst_n) begin
        s_axil_bready <= 1'b0;
        return;
      end
      if (b_done_at_edge) begin
        if (bresp_at_edge != 2'b00) begin
          fail("BRESP not OKAY");
        end
        break;
      end
      if (b_wait != 0) begin
        b_wait--;
      end
      guard++;
      if (guard > 2000) begin
        fail($sformatf("no write response for %h", addr));
        return;
      end
    end
    s_axil_bready <= 1'b0;
    ok = 1'b1;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    int r_wait;
    int guard;
    #1;
    r_wait = int'($urandom % 3) + response_hold;
    ok = 1'b0;
    guard = 0;
    data = '0;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= addr;
    while (1) begin
      ctrl_edge();
      if (!ctrl_rst_n) begin
        s_axil_arvalid <= 1'b0;
        return;
      end
      if (ar_done_at_edge) begin
        break;
      end
      guard++;
      if (guard > 2000) begin
        fail($sformatf("read of %h not accepted", addr));
        return;
      end
    end
    s_axil_arvalid <= 1'b0;
    while (1) begin
      s_axil_rready <= (r_wait == 0);
      ctrl_edge();
      if (!ctrl_rst_n) begin
        s_axil_rready <= 1'b0;
        return;
      end
      if (r_done_at_edge) begin
        data = rdata_at_edge;
        if (rresp_at_edge != 2'b00) begin
          fail("RRESP not OKAY");
        end
        break;
      end
      if (r_wait != 0) begin
        r_wait--;
      end
      guard++;
      if (guard > 2000) begin
        fail($sformatf("no read data for %h", addr));
        return;
      end
    end
    s_axil_rready <= 1'b0;
    ok = 1'b1;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    bit ok;
    axil_write(addr, data, 4'hf, ok);
    if (!ok) begin
      fail($sformatf("write to %h did not complete", addr));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    bit ok;
    axil_read(addr, data, ok);
    if (!ok) begin
      fail($sformatf("read of %s did not complete", what));
    end else if (data !== want) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, want));
    end
  endtask

  function automatic logic [11:0] desc_addr(int t, int field);
    return 12'(12'h100 + 16 * t + 4 * field);
  endfunction

  // Writes a descriptor while its table is disabled, and mirrors it in the bench.
  task automatic set_table(int t, bit en, bit wide, logic [1:0] length, logic [47:0] base);
    write_reg(desc_addr(t, 0), 32'd0);
    table_enable[t] = 1'b0;
    write_reg(desc_addr(t, 1), base[31:0]);
    write_reg(desc_addr(t, 2), {16'd0, base[47:32]});
    write_reg(desc_addr(t, 0), {28'd0, length, wide, en});
    table_wide[t] = wide;
    table_length[t] = length;
    table_base[t] = base[47:5];
    table_enable[t] = en;
  endtask

  // BENCH CONTROL
  // Bench tasks act 1 ps after an edge, never on it.
  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic drain(int limit, string what);
    int guard;
    traffic_on = 1'b0;
    guard = 0;
    while ((outstanding_count != 0 || lk_valid != 2'b00) && guard < limit) begin
      wait_clk(1);
      guard++;
    end
    if (outstanding_count != 0) begin
      fail($sformatf("%s: %0d lookups never answered", what, outstanding_count));
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < 256; t++) begin
          if (outstanding[p][t]) begin
            $display("  outstanding port %0d tag %0d slice %0d", p, t, expected[p][t].slice);
          end
        end
      end
    end
  endtask

  // Lookups in flight when rst_n asserts are dropped, and the bench forgets them.
  task automatic forget_lookups();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 256; t++) begin
        outstanding[p][t] = 1'b0;
      end
    end
    outstanding_count = 0;
    lk_valid <= 2'b00;
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    bit ok;
    int guard;
    guard = 0;
    do begin
      axil_read(12'h004, status, ok);
      guard++;
    end while ((status[1] || !ok) && guard < 500);
    if (status[1]) begin
      fail("STATUS.initializing never cleared");
    end
  endtask

  task automatic check_counters(string what);
    for (int s = 0; s < 8; s++) begin
      expect_reg(12'(12'h200 + 8 * s), hits_seen[s], $sformatf("%s HITS(%0d)", what, s));
      expect_reg(12'(12'h204 + 8 * s), misses_seen[s], $sformatf("%s MISSES(%0d)", what, s));
    end
  endtask

  task automatic clear_counts();
    for (int s = 0; s < 8; s++) begin
      hits_seen[s] = 0;
      misses_seen[s] = 0;
    end
  endtask

  // The standard tables: every stride, pages crossed at each offset, a base near the top of the
  // address space, an error region and a disabled table.
  task automatic configure_tables();
    set_table(0, 1'b1, 1'b0, 2'd0, 48'h0000_0010_0000);
    set_table(1, 1'b1, 1'b1, 2'd1, 48'h0000_0020_0fe0);
    set_table(2, 1'b1, 1'b0, 2'd2, 48'h0000_0030_0020);
    set_table(3, 1'b1, 1'b1, 2'd3, 48'h0000_0040_0000);
    set_table(4, 1'b1, 1'b0, 2'd3, 48'hffff_ffff_f380);
    set_table(5, 1'b1, 1'b1, 2'd1, 48'hee00_0000_0000);
    set_table(6, 1'b0, 1'b1, 2'd2, 48'h0000_0070_0000);
    set_table(7, 1'b1, 1'b0, 2'd2, 48'h1234_5678_9ae0);
    for (int t = 0; t < 16; t++) begin
      table_index_range[t] = 256;
      table_weight[t] = 0;
    end
    table_index_range[4] = 64;
    table_index_range[7] = 0;
    table_weight[0] = 10;
    table_weight[1] = 10;
    table_weight[2] = 10;
    table_weight[3] = 10;
    table_weight[4] = 4;
    table_weight[5] = 2;
    table_weight[6] = 1;
    table_weight[7] = 4;
    table_weight[9] = 1;
  endtask

  task automatic set_ready_percent(int unsigned percent);
    for (int s = 0; s < 8; s++) begin
      ready_percent[s] = percent;
    end
  endtask

  task automatic set_slice_knobs(int unsigned stall, int unsigned delay);
    for (int s = 0; s < 8; s++) begin
      stall_percent[s] = stall;
      install_delay[s] = delay;
    end
  endtask

  // TESTS
  string test_name;

  task automatic test_registers();
    logic [31:0] data;
    bit ok;
    $display("test registers");
    expect_reg(12'h008, {16'd0, 4'd2, 4'd8, 8'(LANES)}, "CONFIG");
    expect_reg(12'h000, 32'd0, "CTRL after reset");
    expect_reg(12'h004, 32'd1, "STATUS after initialization");
    write_reg(12'h000, 32'hffff_fffd);
    expect_reg(12'h000, 32'd1, "CTRL reserved bits");
    write_reg(12'h000, 32'd0);
    expect_reg(12'h000, 32'd0, "CTRL enable clear");
    write_reg(12'h004, 32'hffff_ffff);
    write_reg(12'h008, 32'hffff_ffff);
    expect_reg(12'h004, 32'd1, "STATUS after a write");
    expect_reg(12'h008, {16'd0, 4'd2, 4'd8, 8'(LANES)}, "CONFIG after a write");
    expect_reg(12'h00c, 32'd0, "unmapped 0x00c");
    expect_reg(12'h10c, 32'd0, "unmapped 0x10c");
    expect_reg(12'h240, 32'd0, "unmapped 0x240");
    expect_reg(12'hffc, 32'd0, "unmapped 0xffc");
    for (int t = 0; t < 16; t++) begin
      expect_reg(desc_addr(t, 0), 32'd0, $sformatf("DESC_CTRL(%0d) after reset", t));
    end

    // Disabled table: every field takes a write
    write_reg(desc_addr(9, 0), 32'hffff_fffa);
    expect_reg(desc_addr(9, 0), 32'h0000_000a, "DESC_CTRL(9) fields without enable");
    write_reg(desc_addr(9, 1), 32'hdead_beef);
    expect_reg(desc_addr(9, 1), 32'hdead_bee0, "DESC_BASE_LO(9)");
    write_reg(desc_addr(9, 2), 32'hffff_1234);
    expect_reg(desc_addr(9, 2), 32'h0000_1234, "DESC_BASE_HI(9)");

    // Enable together with new fields from disabled: the fields apply
    write_reg(desc_addr(9, 0), 32'h0000_0005);
    expect_reg(desc_addr(9, 0), 32'h0000_0005, "DESC_CTRL(9) enable with new fields");

    // Enabled table: format and base writes are ignored, enable still follows
    write_reg(desc_addr(9, 0), 32'h0000_000f);
    expect_reg(desc_addr(9, 0), 32'h0000_0005, "DESC_CTRL(9) fields while enabled");
    write_reg(desc_addr(9, 1), 32'h1111_1111);
    write_reg(desc_addr(9, 2), 32'h0000_2222);
    expect_reg(desc_addr(9, 1), 32'hdead_bee0, "DESC_BASE_LO(9) while enabled");
    expect_reg(desc_addr(9, 2), 32'h0000_1234, "DESC_BASE_HI(9) while enabled");
    write_reg(desc_addr(9, 0), 32'h0000_000a);
    expect_reg(desc_addr(9, 0), 32'h0000_0004, "DESC_CTRL(9) disable ignores fields");
    write_reg(desc_addr(9, 0), 32'h0000_000a);
    expect_reg(desc_addr(9, 0), 32'h0000_000a, "DESC_CTRL(9) fields after disable");

    // Partial writes are ignored but answered
    axil_write(desc_addr(9, 1), 32'h5555_5555, 4'h7, ok);
    if (!ok) begin
      fail("partial write not answered");
    end
    expect_reg(desc_addr(9, 1), 32'hdead_bee0, "DESC_BASE_LO(9) after a partial write");
    axil_write(12'h000, 32'h0000_0001, 4'h1, ok);
    expect_reg(12'h000, 32'd0, "CTRL after a partial write");

    // Counters are read-only
    write_reg(12'h200, 32'h1234_5678);
    expect_reg(12'h200, 32'd0, "HITS(0) after a write");
    for (int t = 0; t < 16; t++) begin
      write_reg(desc_addr(t, 2), 32'(t));
    end
    for (int t = 0; t < 16; t++) begin
      expect_reg(desc_addr(t, 2), 32'(t), $sformatf("DESC_BASE_HI(%0d) decode", t));
    end
    write_reg(desc_addr(9, 0), 32'h0000_0000);
    data = 0;
  endtask

  task automatic run_traffic(int cycles, string what);
    traffic_on = 1'b1;
    wait_clk(cycles);
    drain(20000, what);
  endtask

  task automatic test_traffic();
    $display("test traffic");
    configure_tables();
    write_reg(12'h000, 32'd1);
    set_ready_percent(90);
    set_slice_knobs(10, 4);
    run_traffic(20000, "traffic");
    $display("  accepted %0d answered %0d errors %0d, AR bursts %0d, grants checked %0d",
             accepted_count, answered_count, error_answers, u_memory.bursts_seen, grants_checked);
    $display("  rows fetched by length code %0d/%0d/%0d/%0d, across 4 KB %0d/%0d/%0d/%0d (%0d from beat 126)",
             miss_rows[0], miss_rows[1], miss_rows[2], miss_rows[3], crossing_rows[0], crossing_rows[1],
             crossing_rows[2], crossing_rows[3], crossing_at_126);
    if (crossing_rows[1] == 0 || crossing_rows[2] == 0 || crossing_rows[3] == 0 || crossing_at_126 == 0
        || crossing_at_126 == crossing_rows[3]) begin
      fail("some 4 KB crossing was never exercised");
    end
    if (crossing_rows[0] != 0) begin
      fail("a one-beat row crossed a page");
    end
    check_counters("traffic");
    $display("  fastest lookup to slice request: port 0 %0d cycles, port 1 %0d cycles", fastest[0], fastest[1]);
    if (fastest[0] != 3 || fastest[1] != 3) begin
      fail("no lookup reached its slice in exactly three cycles");
    end
  endtask

  task automatic test_backpressure();
    int unsigned stalls_before;
    $display("test backpressure");
    stalls_before = r_stalls;
    // One slice slow to take requests and to install, one response channel held, slow memory
    stall_percent[3] = 90;
    install_delay[3] = 40;
    install_delay[6] = 300;
    table_weight[7] = 20;
    ready_percent[5] = 0;
    rvalid_percent = 95;
    arready_percent = 30;
    traffic_on = 1'b1;
    wait_clk(8000);
    ready_percent[5] = 100;
    wait_clk(4000);
    drain(40000, "backpressure");
    table_weight[7] = 4;
    set_slice_knobs(10, 4);
    set_ready_percent(90);
    arready_percent = 70;
    rvalid_percent = 80;
    check_counters("backpressure");
    $display("  cycles with R held by rready low %0d", r_stalls - stalls_before);
    if (r_stalls == stalls_before) begin
      fail("R backpressure never happened");
    end
  endtask

  // Queues every slice's misses behind a held AR channel, so the arbiter sees all eight at once.
  task automatic test_arbiter();
    int unsigned grants_before;
    $display("test arbiter");
    grants_before = grants_checked;
    arready_percent = 0;
    table_weight[7] = 100;
    traffic_on = 1'b1;
    wait_clk(400);
    if (u_top.u_read_manager.head_valid != 8'hff) begin
      fail($sformatf("miss queues %b, expected all eight waiting", u_top.u_read_manager.head_valid));
    end
    arready_percent = 100;
    wait_clk(200);
    arready_percent = 70;
    drain(20000, "arbiter");
    table_weight[7] = 4;
    $display("  grants checked %0d", grants_checked - grants_before);
  endtask

  task automatic test_flush();
    logic [31:0] status;
    bit ok;
    int unsigned flushes_before [8];
    int unsigned accepted_before;
    int guard;
    $display("test flush");
    flushes_before = flush_seen;
    install_delay[2] = 30;
    traffic_on = 1'b1;
    wait_clk(2500);

    // Many misses in flight when the flush is written, so the drain has work to do
    for (int s = 0; s < 8; s++) begin
      install_delay[s] = 30;
    end
    table_weight[7] = 40;
    wait_clk(500);
    if (outstanding_count < 16) begin
      fail($sformatf("only %0d lookups in flight at the flush", outstanding_count));
    end
    write_reg(12'h000, 32'h0000_0003);
    set_slice_knobs(10, 4);
    table_weight[7] = 4;
    axil_read(12'h004, status, ok);
    if (!status[2]) begin
      fail("STATUS.flush_busy not set");
    end
    expect_reg(12'h000, 32'd1, "CTRL during a flush");
    guard = 0;
    do begin
      axil_read(12'h004, status, ok);
      guard++;
    end while (status[2] && guard < 1000);
    if (status[2]) begin
      fail("flush never finished");
    end
    for (int s = 0; s < 8; s++) begin
      if (flush_seen[s] != flushes_before[s] + 1) begin
        fail($sformatf("slice %0d saw %0d flushes, expected %0d", s, flush_seen[s], flushes_before[s] + 1));
      end
    end
    accepted_before = accepted_count;
    wait_clk(3000);
    if (accepted_count == accepted_before) begin
      fail("ports did not reopen after the flush");
    end
    drain(20000, "flush");
    check_counters("flush");
  endtask

  // A flush written while the ports are closed still sweeps, and leaves them closed.
  task automatic test_flush_disabled();
    logic [31:0] status;
    bit ok;
    int guard;
    $display("test flush while disabled");
    write_reg(12'h000, 32'h0000_0002);
    guard = 0;
    do begin
      axil_read(12'h004, status, ok);
      guard++;
    end while (status[2] && guard < 1000);
    expect_reg(12'h004, 32'h0000_0001, "STATUS after a flush while disabled");
    if (lk_ready != 2'b00) begin
      fail("ports open after a flush while disabled");
    end
    write_reg(12'h000, 32'h0000_0001);
  endtask

  // Lookups in flight are forgotten once the clk domain's reset acts, because the ports still take
  // and answer lookups until then.
  task automatic reset_clk_domain(int length, string what);
    $display("  rst_n for %0d cycles: %s", length, what);
    rst_n <= 1'b0;
    wait_clk(length);
    rst_n <= 1'b1;
    while (clk_edge() < domain_reset_from) begin
      wait_clk(1);
    end
    forget_lookups();
  endtask

  // After rst_n the registers read their reset values and the counters start from zero. The
  // standard tables are then written again and traffic runs.
  task automatic restart_clk_domain(int cycles, string what);
    clear_counts();
    wait_initialized();
    expect_reg(12'h000, 32'd0, {"CTRL ", what});
    for (int t = 0; t < 16; t++) begin
      expect_reg(desc_addr(t, 0), 32'd0, $sformatf("DESC_CTRL(%0d) %s", t, what));
    end
    check_counters(what);
    table_enable = '0;
    configure_tables();
    write_reg(12'h000, 32'd1);
    run_traffic(cycles, what);
    check_counters({what, " traffic"});
  endtask

  // rst_n alone in mid traffic: the clk domain and the slices start again, and the AXI4-Lite side
  // keeps going.
  task automatic test_clk_reset();
    logic [31:0] data;
    bit ok;
    int unsigned reads_before = 0;
    int unsigned reads_after = 0;
    $display("test rst_n alone");
    for (int round = 0; round < 4; round++) begin
      traffic_on = 1'b1;
      wait_clk(1500 + int'($urandom % 500));
      fork
        begin
          wait_clk(int'($urandom % 3));
          reset_clk_domain(8 + round * 3, "mid traffic");
        end
        begin
          // A read of CTRL, taken before the port closes in even rounds and after the reset in odd ones
          wait_clk(int'($urandom % 2) + 8 * (round % 2));
          axil_read(12'h000, data, ok);
        end
      join

      // Taken by edge c, the read returns CTRL before the reset
      if (!ok) begin
        fail("read across rst_n did not complete");
      end else if (ar_taken_edge <= port_last_open) begin
        reads_before++;
        if (data !== 32'd1) begin
          fail($sformatf("CTRL read at clk edge %0d, before the port closed, returns %h", ar_taken_edge, data));
        end
      end else begin
        reads_after++;
        if (data !== 32'd0) begin
          fail($sformatf("CTRL read at clk edge %0d, after rst_n, returns %h", ar_taken_edge, data));
        end
      end
      restart_clk_domain(2000, "after rst_n");
    end
    $display("  CTRL reads across rst_n: %0d taken before the port closed, %0d after the reset", reads_before,
             reads_after);
    if (reads_before == 0 || reads_after == 0) begin
      fail("a read outcome across rst_n was never exercised");
    end

    // A read request waits on AR when rst_n falls. The reset has its minimum length and falls after
    // an even and then an odd clk edge.
    for (int phase = 0; phase < 2; phase++) begin
      int guard;
      arready_percent = 0;
      traffic_on = 1'b1;
      guard = 0;
      while (!m_axi_arvalid && guard < 2000) begin
        wait_clk(1);
        guard++;
      end
      if (!m_axi_arvalid) begin
        fail("no read request waited on AR");
      end
      if ((clk_edge() & 1) != phase) begin
        wait_clk(1);
      end
      reset_clk_domain(8, $sformatf("ARVALID waiting, falling after clk edge %0d", clk_edge()));
      arready_percent = 70;
      restart_clk_domain(1000, "after rst_n with ARVALID waiting");
    end
  endtask

  // rst_n of the minimum length, starting in each clk cycle of a register write's trip from
  // ctrl_clk to clk, and in the cycles before the write starts. A write with both halves taken by
  // edge c lands before the reset, which then clears the register. Any other write takes effect
  // after the reset. Every other pass sends the data four cycles late, so the halves can fall on
  // either side of the reset.
  task automatic test_clk_reset_bus();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected_value;
    bit ok;
    int unsigned outcome [3] = '{0, 0, 0};
    $display("test rst_n across a register write");
    response_hold = 6;
    for (int pass = 0; pass < 2; pass++) begin
      data_lag = 4 * pass;
      for (int offset = -8; offset < 14; offset++) begin
        value = 32'(offset + 9 + 32 * pass) << 8;
        fork
          begin
            wait_clk(offset < 0 ? -offset : 0);
            axil_write(desc_addr(13, 1), value, 4'hf, ok);
            if (!ok) begin
              fail("write across rst_n did not complete");
            end
          end
          begin
            wait_clk(offset > 0 ? offset : 0);
            rst_n <= 1'b0;
            wait_clk(8);
            rst_n <= 1'b1;
          end
        join
        wait_initialized();
        axil_read(desc_addr(13, 1), data, ok);
        if (aw_taken_edge <= port_last_open && w_taken_edge <= port_last_open) begin
          outcome[0]++;
          expected_value = 32'd0;
        end else begin
          outcome[(aw_taken_edge <= port_last_open || w_taken_edge <= port_last_open) ? 1 : 2]++;
          expected_value = value;
        end
        if (data != expected_value) begin
          fail($sformatf("rst_n at offset %0d: DESC_BASE_LO(13) reads %h, expected %h (AW at %0d, W at %0d, c %0d)",
                         offset, data, expected_value, aw_taken_edge, w_taken_edge, port_last_open));
        end
      end
    end
    $display("  writes across rst_n: %0d with both halves by edge c, %0d split by the reset, %0d after it",
             outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0) begin
      fail("a write outcome across rst_n was never exercised");
    end
    response_hold = 0;
    data_lag = 0;
    forget_lookups();
    clear_counts();
    table_enable = '0;
    configure_tables();
    write_reg(12'h000, 32'd1);
    run_traffic(1000, "after rst_n across writes");
    check_counters("after rst_n across writes");
  endtask

  // ctrl_rst_n alone: register writes and reads are cut at random points, traffic runs on.
  task automatic test_ctrl_reset();
    logic [31:0] data;
    bit ok;
    $display("test ctrl_rst_n alone");
    traffic_on = 1'b1;
    for (int round = 0; round < 24; round++) begin
      fork
        begin
          axil_write(desc_addr(12, 1), 32'(round) << 5, 4'hf, ok);
          axil_read(desc_addr(12, 1), data, ok);
        end
        begin
          @(posedge ctrl_clk);
          #1;
          repeat (round % 8) @(posedge clk);
          #1;
          ctrl_rst_n <= 1'b0;
          repeat (4 + (round % 3)) @(posedge ctrl_clk);
          #1;
          ctrl_rst_n <= 1'b1;
        end
      join
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      wait_clk(4);
    end

    // ctrl_rst_n while BVALID and then RVALID waits on its ready, falling after an even and then an
    // odd clk edge
    response_hold = 8;
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          if (round < 2) begin
            axil_write(desc_addr(12, 1), 32'h0000_0200, 4'hf, ok);
          end else begin
            axil_read(desc_addr(12, 1), data, ok);
          end
        end
        begin
          int guard;
          guard = 0;
          while (!(round < 2 ? s_axil_bvalid : s_axil_rvalid) && guard < 100) begin
            wait_clk(1);
            guard++;
          end
          if (!(round < 2 ? s_axil_bvalid : s_axil_rvalid)) begin
            fail("no response waited for ctrl_rst_n");
          end
          if ((clk_edge() & 1) != (round & 1)) begin
            wait_clk(1);
          end
          ctrl_rst_n <= 1'b0;
          repeat (4) @(posedge ctrl_clk);
          #1;
          ctrl_rst_n <= 1'b1;
        end
      join
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      wait_clk(4);
    end
    response_hold = 0;

    // The register written in the first cycle the port opens
    ctrl_rst_n <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    #1;
    ctrl_rst_n <= 1'b1;
    write_reg(desc_addr(12, 1), 32'h0000_0fe0);
    expect_reg(desc_addr(12, 1), 32'h0000_0fe0, "DESC_BASE_LO(12) after ctrl_rst_n");
    drain(20000, "ctrl_rst_n");
    for (int t = 0; t < 8; t++) begin
      expect_reg(desc_addr(t, 0), {28'd0, table_length[t], table_wide[t], table_enable[t]},
                 $sformatf("DESC_CTRL(%0d) kept over ctrl_rst_n", t));
    end
    expect_reg(12'h000, 32'd1, "CTRL kept over ctrl_rst_n");
    check_counters("ctrl_rst_n");
  endtask

  // Both resets, of the minimum length, from random phases; the first access right after.
  task automatic test_both_resets();
    $display("test both resets");
    for (int round = 0; round < 6; round++) begin
      traffic_on = 1'b1;
      wait_clk(800 + int'($urandom % 400));
      repeat (round % 2) @(posedge clk);
      #1;
      rst_n <= 1'b0;
      ctrl_rst_n <= 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      repeat (4) @(posedge ctrl_clk);
      #1;
      forget_lookups();
      // Held across the release, taken on the first cycle the port opens
      fork
        begin
          rst_n <= 1'b1;
          ctrl_rst_n <= 1'b1;
        end
        begin
          write_reg(12'h000, 32'd0);
        end
      join
      clear_counts();
      wait_initialized();
      check_counters("after both resets");
      table_enable = '0;
      configure_tables();
      write_reg(12'h000, 32'd1);
      run_traffic(1500, "after both resets");
    end
  endtask

  initial begin
    bit all;
    lk_valid = 2'b00;
    set_ready_percent(90);
    set_slice_knobs(10, 4);
    void'($value$plusargs("errors_shown=%d", errors_shown));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    all = (test_name == "all");

    // Power-up reset of both domains
    repeat (6) @(posedge ctrl_clk);
    #1;
    checks_on = 1'b1;
    checking = 1'b1;
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    wait_initialized();

    if (all || test_name == "registers") begin
      test_registers();
    end
    if (all || test_name == "traffic") begin
      test_traffic();
    end else begin
      configure_tables();
      write_reg(12'h000, 32'd1);
    end
    if (all || test_name == "backpressure") begin
      test_backpressure();
    end
    if (all || test_name == "arbiter") begin
      test_arbiter();
    end
    if (all || test_name == "flush") begin
      test_flush();
      test_flush_disabled();
    end
    if (all || test_name == "ctrl_reset") begin
      test_ctrl_reset();
    end
    if (all || test_name == "clk_reset") begin
      test_clk_reset();
    end
    if (all || test_name == "clk_reset_bus") begin
      test_clk_reset_bus();
    end
    if (all || test_name == "both_resets") begin
      test_both_resets();
    end

    $display("lookups accepted %0d, answered %0d, AR grants checked %0d, strobes %0d, flushes %0d",
             accepted_count, answered_count, grants_checked, strobes, flushes_started);
    if (error_count == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

  // A run that hangs fails too.
  initial begin
    #(64'd1176 * 64'd2_000_000);
    $display("FAIL %s: timeout", test_name);
    $finish;
  end

endmodule
