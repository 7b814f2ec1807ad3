// Embedding row cache top level: lookup routing, miss path, fill bus and control registers.
module erc_top
  import erc_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                  clk,
  input  logic                  ctrl_clk,
  input  logic                  rst_n,
  input  logic                  ctrl_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out,

  // LOOKUP PORTS
  input  logic                  lk0_valid,
  output logic                  lk0_ready,
  input  logic [KEY_W-1:0]      lk0_key,
  input  logic [TAG_W-1:0]      lk0_tag,
  input  logic                  lk1_valid,
  output logic                  lk1_ready,
  input  logic [KEY_W-1:0]      lk1_key,
  input  logic [TAG_W-1:0]      lk1_tag,

  // RESPONSE CHANNELS
  output logic                  rsp0_valid,
  input  logic                  rsp0_ready,
  output logic [RSP_DATA_W-1:0] rsp0_data,
  output logic [LANES-1:0]      rsp0_keep,
  output logic [TAG_W-1:0]      rsp0_tag,
  output logic                  rsp0_port,
  output logic                  rsp0_last,
  output logic                  rsp0_err,
  output logic                  rsp1_valid,
  input  logic                  rsp1_ready,
  output logic [RSP_DATA_W-1:0] rsp1_data,
  output logic [LANES-1:0]      rsp1_keep,
  output logic [TAG_W-1:0]      rsp1_tag,
  output logic                  rsp1_port,
  output logic                  rsp1_last,
  output logic                  rsp1_err,
  output logic                  rsp2_valid,
  input  logic                  rsp2_ready,
  output logic [RSP_DATA_W-1:0] rsp2_data,
  output logic [LANES-1:0]      rsp2_keep,
  output logic [TAG_W-1:0]      rsp2_tag,
  output logic                  rsp2_port,
  output logic                  rsp2_last,
  output logic                  rsp2_err,
  output logic                  rsp3_valid,
  input  logic                  rsp3_ready,
  output logic [RSP_DATA_W-1:0] rsp3_data,
  output logic [LANES-1:0]      rsp3_keep,
  output logic [TAG_W-1:0]      rsp3_tag,
  output logic                  rsp3_port,
  output logic                  rsp3_last,
  output logic                  rsp3_err,
  output logic                  rsp4_valid,
  input  logic                  rsp4_ready,
  output logic [RSP_DATA_W-1:0] rsp4_data,
  output logic [LANES-1:0]      rsp4_keep,
  output logic [TAG_W-1:0]      rsp4_tag,
  output logic                  rsp4_port,
  output logic                  rsp4_last,
  output logic                  rsp4_err,
  output logic                  rsp5_valid,
  input  logic                  rsp5_ready,
  output logic [RSP_DATA_W-1:0] rsp5_data,
  output logic [LANES-1:0]      rsp5_keep,
  output logic [TAG_W-1:0]      rsp5_tag,
  output logic                  rsp5_port,
  output logic                  rsp5_last,
  output logic                  rsp5_err,
  output logic                  rsp6_valid,
  input  logic                  rsp6_ready,
  output logic [RSP_DATA_W-1:0] rsp6_data,
  output logic [LANES-1:0]      rsp6_keep,
  output logic [TAG_W-1:0]      rsp6_tag,
  output logic                  rsp6_port,
  output logic                  rsp6_last,
  output logic                  rsp6_err,
  output logic                  rsp7_valid,
  input  logic                  rsp7_ready,
  output logic [RSP_DATA_W-1:0] rsp7_data,
  output logic [LANES-1:0]      rsp7_keep,
  output logic [TAG_W-1:0]      rsp7_tag,
  output logic                  rsp7_port,
  output logic                  rsp7_last,
  output logic                  rsp7_err,

  // AXI4 READ MANAGER
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [ADDR_W-1:0]     m_axi_araddr,
  output logic [2:0]            m_axi_arid,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [255:0]          m_axi_rdata,
  input  logic [2:0]            m_axi_rid,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // AXI4-LITE SUBORDINATE
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [11:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp
);

  logic                                 pin_reset_n;          // rst_n synchronized to clk
  logic                                 domain_reset_n;       // clk domain reset, after the port closes
  logic                                 axil_port_open;
  logic                                 reset_n;              // clk domain, synchronized
  logic                                 ctrl_reset_n;         // ctrl_clk domain, synchronized

  logic                                 ports_open;
  logic [15:0]                          desc_enable;
  logic [15:0]                          desc_wide;
  logic [31:0]                          desc_length;
  logic [16*ROW_ADDR_W-1:0]             desc_base;
  logic [15:0]                          desc_stride_one;
  logic [15:0]                          desc_stride_two;
  logic                                 flush_start;

  logic                                 bus_write_request;
  logic [11:2]                          bus_write_address;
  logic [31:0]                          bus_write_data;
  logic [11:2]                          bus_read_address;
  logic [31:0]                          bus_read_data;

  logic                                 lookup0_valid;
  logic [KEY_W-1:0]                     lookup0_key;
  logic [TAG_W-1:0]                     lookup0_tag;
  logic [15:0]                          lookup0_table;
  logic                                 lookup0_take;
  logic                                 lookup0_empty;
  logic                                 lookup1_valid;
  logic [KEY_W-1:0]                     lookup1_key;
  logic [TAG_W-1:0]                     lookup1_tag;
  logic [15:0]                          lookup1_table;
  logic                                 lookup1_take;
  logic                                 lookup1_empty;
  logic                                 router0_drained;
  logic                                 router1_drained;

  logic [SLICES-1:0]                    bus0_valid;
  logic [HASH_W-1:0]                    bus0_hash;
  logic [TAG_W-1:0]                     bus0_tag;
  logic                                 bus0_error;
  logic                                 bus0_wide;
  logic [1:0]                           bus0_length;
  logic [ROW_ADDR_W-1:0]                bus0_addr;
  logic [SLICES-1:0]                    bus1_valid;
  logic [HASH_W-1:0]                    bus1_hash;
  logic [TAG_W-1:0]                     bus1_tag;
  logic                                 bus1_error;
  logic                                 bus1_wide;
  logic [1:0]                           bus1_length;
  logic [ROW_ADDR_W-1:0]                bus1_addr;
  logic [SLICES-1:0]                    credit0_return;
  logic [SLICES-1:0]                    credit1_return;

  logic [SLICES-1:0]                    strip_idle;
  logic [SLICES-1:0]                    strip_sweeping;
  logic [SLICES-1:0]                    strip_stat_hit;
  logic [SLICES-1:0]                    strip_stat_miss;
  logic [SLICES-1:0]                    strip_miss_valid;
  logic [SLICES-1:0][ROW_ADDR_W-1:0]    strip_miss_addr;
  logic [SLICES-1:0][1:0]               strip_miss_beats;
  logic [SLICES-1:0][1:0]               strip_fill_credit;
  logic [SLICES-1:0]                    centre_miss_credit;
  logic [SLICES-1:0]                    centre_fill_valid;
  logic [255:0]                         centre_fill_data;
  logic                                 centre_fill_error;

  // SLICE PINS
  logic [SLICES-1:0]                    req0_valid;
  logic [SLICES-1:0][HASH_W-1:0]        req0_hash;
  logic [SLICES-1:0][TAG_W-1:0]         req0_tag;
  logic [SLICES-1:0]                    req0_error;
  logic [SLICES-1:0]                    req0_wide;
  logic [SLICES-1:0][1:0]               req0_length;
  logic [SLICES-1:0][ROW_ADDR_W-1:0]    req0_addr;
  logic [SLICES-1:0]                    req0_credit;
  logic [SLICES-1:0]                    req1_valid;
  logic [SLICES-1:0][HASH_W-1:0]        req1_hash;
  logic [SLICES-1:0][TAG_W-1:0]         req1_tag;
  logic [SLICES-1:0]                    req1_error;
  logic [SLICES-1:0]                    req1_wide;
  logic [SLICES-1:0][1:0]               req1_length;
  logic [SLICES-1:0][ROW_ADDR_W-1:0]    req1_addr;
  logic [SLICES-1:0]                    req1_credit;
  logic [SLICES-1:0]                    slice_flush_start;
  logic [SLICES-1:0]                    slice_idle;
  logic [SLICES-1:0]                    slice_sweeping;
  logic [SLICES-1:0]                    slice_stat_hit;
  logic [SLICES-1:0]                    slice_stat_miss;
  logic [SLICES-1:0]                    miss_valid;
  logic [SLICES-1:0][ROW_ADDR_W-1:0]    miss_addr;
  logic [SLICES-1:0][1:0]               miss_beats;
  logic [SLICES-1:0]                    miss_credit;
  logic [SLICES-1:0]                    fill_valid;
  logic [SLICES-1:0][255:0]             fill_data;
  logic [SLICES-1:0]                    fill_error;
  logic [SLICES-1:0][1:0]               fill_credit;

  logic                                 unused_rlast;
  logic [TOP_CHAINS-1:0]                unused_top_scan_in;

  // RESET SYNCHRONIZERS
  // The clk domain, slices included, takes its reset from the sequence and not from the pin, so
  // that the AXI4-Lite port has closed before any register behind it resets.
  erc_reset_sync u_pin_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (pin_reset_n)
  );

  erc_reset_sequence u_reset_sequence (
    .ctrl_clk       (ctrl_clk),
    .test_mode      (test_mode),
    .pin_reset_n    (pin_reset_n),
    .domain_reset_n (domain_reset_n),
    .port_open      (axil_port_open)
  );

  erc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (domain_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  erc_reset_sync u_ctrl_reset_sync (
    .clk         (ctrl_clk),
    .reset_n_in  (ctrl_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ctrl_reset_n)
  );

  // SCAN
  // The top chains are stitched at scan insertion. The slice chains pass straight through.
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign unused_top_scan_in = scan_in[TOP_CHAINS-1:0];

  // CONTROL REGISTERS
  erc_axil_subordinate u_axil (
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_reset_n),
    .ctrl_rst_pin_n    (ctrl_rst_n),
    .clk_port_open     (axil_port_open),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .bus_write_request (bus_write_request),
    .bus_write_address (bus_write_address),
    .bus_write_data    (bus_write_data),
    .bus_read_address  (bus_read_address),
    .bus_read_data     (bus_read_data)
  );

  erc_control u_control (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .bus_write_request (bus_write_request),
    .bus_write_address (bus_write_address),
    .bus_write_data    (bus_write_data),
    .bus_read_address  (bus_read_address),
    .bus_read_data     (bus_read_data),
    .desc_enable       (desc_enable),
    .desc_wide         (desc_wide),
    .desc_length       (desc_length),
    .desc_base         (desc_base),
    .desc_stride_one   (desc_stride_one),
    .desc_stride_two   (desc_stride_two),
    .ports_open        (ports_open),
    .lookups_drained   (lookup0_empty & lookup1_empty & router0_drained & router1_drained),
    .slice_idle        (strip_idle),
    .slice_sweeping    (strip_sweeping),
    .stat_hit          (strip_stat_hit),
    .stat_miss         (strip_stat_miss),
    .flush_start       (flush_start)
  );

  // LOOKUP PORTS
  erc_lookup_port u_lookup_port0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .open         (ports_open),
    .lk_valid     (lk0_valid),
    .lk_ready     (lk0_ready),
    .lk_key       (lk0_key),
    .lk_tag       (lk0_tag),
    .lookup_valid (lookup0_valid),
    .lookup_key   (lookup0_key),
    .lookup_tag   (lookup0_tag),
    .lookup_table (lookup0_table),
    .lookup_take  (lookup0_take),
    .empty        (lookup0_empty)
  );

  erc_lookup_port u_lookup_port1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .open         (ports_open),
    .lk_valid     (lk1_valid),
    .lk_ready     (lk1_ready),
    .lk_key       (lk1_key),
    .lk_tag       (lk1_tag),
    .lookup_valid (lookup1_valid),
    .lookup_key   (lookup1_key),
    .lookup_tag   (lookup1_tag),
    .lookup_table (lookup1_table),
    .lookup_take  (lookup1_take),
    .empty        (lookup1_empty)
  );

  // ROUTERS
  erc_router u_router0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .lookup_valid    (lookup0_valid),
    .lookup_key      (lookup0_key),
    .lookup_tag      (lookup0_tag),
    .lookup_table    (lookup0_table),
    .lookup_take     (lookup0_take),
    .desc_enable     (desc_enable),
    .desc_wide       (desc_wide),
    .desc_length     (desc_length),
    .desc_base       (desc_base),
    .desc_stride_one (desc_stride_one),
    .desc_stride_two (desc_stride_two),
    .credit_return   (credit0_return),
    .out_valid       (bus0_valid),
    .out_hash        (bus0_hash),
    .out_tag         (bus0_tag),
    .out_error       (bus0_error),
    .out_wide        (bus0_wide),
    .out_length      (bus0_length),
    .out_addr        (bus0_addr),
    .drained         (router0_drained)
  );

  erc_router u_router1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .lookup_valid    (lookup1_valid),
    .lookup_key      (lookup1_key),
    .lookup_tag      (lookup1_tag),
    .lookup_table    (lookup1_table),
    .lookup_take     (lookup1_take),
    .desc_enable     (desc_enable),
    .desc_wide       (desc_wide),
    .desc_length     (desc_length),
    .desc_base       (desc_base),
    .desc_stride_one (desc_stride_one),
    .desc_stride_two (desc_stride_two),
    .credit_return   (credit1_return),
    .out_valid       (bus1_valid),
    .out_hash        (bus1_hash),
    .out_tag         (bus1_tag),
    .out_error       (bus1_error),
    .out_wide        (bus1_wide),
    .out_length      (bus1_length),
    .out_addr        (bus1_addr),
    .drained         (router1_drained)
  );

  // MISS PATH
  erc_read_manager u_read_manager (
    .clk           (clk),
    .rst_n         (reset_n),
    .rst_pin_n     (rst_n),
    .pin_reset_n   (pin_reset_n),
    .scan_en       (scan_en),
    .miss_valid    (strip_miss_valid),
    .miss_addr     (strip_miss_addr),
    .miss_beats    (strip_miss_beats),
    .miss_credit   (centre_miss_credit),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst)
  );

  // FILL PATH
  erc_fill_router u_fill_router (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .fill_credit  (strip_fill_credit),
    .fill_valid   (centre_fill_valid),
    .fill_data    (centre_fill_data),
    .fill_error   (centre_fill_error)
  );

  assign unused_rlast = m_axi_rlast;

  // STRIP REGISTERS
  for (genvar s = 0; s < SLICES; s++) begin : g_strip
    erc_north_strip u_north_strip (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .bus0_valid     (bus0_valid[s]),
      .bus0_hash      (bus0_hash),
      .bus0_tag       (bus0_tag),
      .bus0_error     (bus0_error),
      .bus0_wide      (bus0_wide),
      .bus0_length    (bus0_length),
      .bus0_addr      (bus0_addr),
      .bus1_valid     (bus1_valid[s]),
      .bus1_hash      (bus1_hash),
      .bus1_tag       (bus1_tag),
      .bus1_error     (bus1_error),
      .bus1_wide      (bus1_wide),
      .bus1_length    (bus1_length),
      .bus1_addr      (bus1_addr),
      .credit0_return (credit0_return[s]),
      .credit1_return (credit1_return[s]),
      .flush_start_in (flush_start),
      .idle_out       (strip_idle[s]),
      .sweeping_out   (strip_sweeping[s]),
      .stat_hit_out   (strip_stat_hit[s]),
      .stat_miss_out  (strip_stat_miss[s]),
      .req0_valid     (req0_valid[s]),
      .req0_hash      (req0_hash[s]),
      .req0_tag       (req0_tag[s]),
      .req0_error     (req0_error[s]),
      .req0_wide      (req0_wide[s]),
      .req0_length    (req0_length[s]),
      .req0_addr      (req0_addr[s]),
      .req0_credit    (req0_credit[s]),
      .req1_valid     (req1_valid[s]),
      .req1_hash      (req1_hash[s]),
      .req1_tag       (req1_tag[s]),
      .req1_error     (req1_error[s]),
      .req1_wide      (req1_wide[s]),
      .req1_length    (req1_length[s]),
      .req1_addr      (req1_addr[s]),
      .req1_credit    (req1_credit[s]),
      .flush_start    (slice_flush_start[s]),
      .idle           (slice_idle[s]),
      .sweeping       (slice_sweeping[s]),
      .stat_hit       (slice_stat_hit[s]),
      .stat_miss      (slice_stat_miss[s])
    );

    erc_south_strip u_south_strip (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .miss_valid_out  (strip_miss_valid[s]),
      .miss_addr_out   (strip_miss_addr[s]),
      .miss_beats_out  (strip_miss_beats[s]),
      .miss_credit_in  (centre_miss_credit[s]),
      .fill_valid_in   (centre_fill_valid[s]),
      .fill_data_in    (centre_fill_data),
      .fill_error_in   (centre_fill_error),
      .fill_credit_out (strip_fill_credit[s]),
      .miss_valid      (miss_valid[s]),
      .miss_addr       (miss_addr[s]),
      .miss_beats      (miss_beats[s]),
      .miss_credit     (miss_credit[s]),
      .fill_valid      (fill_valid[s]),
      .fill_data       (fill_data[s]),
      .fill_error      (fill_error[s]),
      .fill_credit     (fill_credit[s])
    );
  end

  // SLICES
  erc_slice u_slice0 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+0*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[0]),
    .req0_hash   (req0_hash[0]),
    .req0_tag    (req0_tag[0]),
    .req0_error  (req0_error[0]),
    .req0_wide   (req0_wide[0]),
    .req0_length (req0_length[0]),
    .req0_addr   (req0_addr[0]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[0]),
    .req1_valid  (req1_valid[0]),
    .req1_hash   (req1_hash[0]),
    .req1_tag    (req1_tag[0]),
    .req1_error  (req1_error[0]),
    .req1_wide   (req1_wide[0]),
    .req1_length (req1_length[0]),
    .req1_addr   (req1_addr[0]),
    .req1_credit (req1_credit[0]),
    .rsp_valid   (rsp0_valid),
    .rsp_ready   (rsp0_ready),
    .rsp_data    (rsp0_data),
    .rsp_keep    (rsp0_keep),
    .rsp_tag     (rsp0_tag),
    .rsp_port    (rsp0_port),
    .rsp_last    (rsp0_last),
    .rsp_err     (rsp0_err),
    .miss_valid  (miss_valid[0]),
    .miss_addr   (miss_addr[0]),
    .miss_beats  (miss_beats[0]),
    .miss_credit (miss_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_data   (fill_data[0]),
    .fill_error  (fill_error[0]),
    .fill_credit (fill_credit[0]),
    .flush_start (slice_flush_start[0]),
    .idle        (slice_idle[0]),
    .sweeping    (slice_sweeping[0]),
    .stat_hit    (slice_stat_hit[0]),
    .stat_miss   (slice_stat_miss[0])
  );

  erc_slice u_slice1 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+1*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[1]),
    .req0_hash   (req0_hash[1]),
    .req0_tag    (req0_tag[1]),
    .req0_error  (req0_error[1]),
    .req0_wide   (req0_wide[1]),
    .req0_length (req0_length[1]),
    .req0_addr   (req0_addr[1]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[1]),
    .req1_valid  (req1_valid[1]),
    .req1_hash   (req1_hash[1]),
    .req1_tag    (req1_tag[1]),
    .req1_error  (req1_error[1]),
    .req1_wide   (req1_wide[1]),
    .req1_length (req1_length[1]),
    .req1_addr   (req1_addr[1]),
    .req1_credit (req1_credit[1]),
    .rsp_valid   (rsp1_valid),
    .rsp_ready   (rsp1_ready),
    .rsp_data    (rsp1_data),
    .rsp_keep    (rsp1_keep),
    .rsp_tag     (rsp1_tag),
    .rsp_port    (rsp1_port),
    .rsp_last    (rsp1_last),
    .rsp_err     (rsp1_err),
    .miss_valid  (miss_valid[1]),
    .miss_addr   (miss_addr[1]),
    .miss_beats  (miss_beats[1]),
    .miss_credit (miss_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_data   (fill_data[1]),
    .fill_error  (fill_error[1]),
    .fill_credit (fill_credit[1]),
    .flush_start (slice_flush_start[1]),
    .idle        (slice_idle[1]),
    .sweeping    (slice_sweeping[1]),
    .stat_hit    (slice_stat_hit[1]),
    .stat_miss   (slice_stat_miss[1])
  );

  erc_slice u_slice2 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+2*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[2]),
    .req0_hash   (req0_hash[2]),
    .req0_tag    (req0_tag[2]),
    .req0_error  (req0_error[2]),
    .req0_wide   (req0_wide[2]),
    .req0_length (req0_length[2]),
    .req0_addr   (req0_addr[2]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[2]),
    .req1_valid  (req1_valid[2]),
    .req1_hash   (req1_hash[2]),
    .req1_tag    (req1_tag[2]),
    .req1_error  (req1_error[2]),
    .req1_wide   (req1_wide[2]),
    .req1_length (req1_length[2]),
    .req1_addr   (req1_addr[2]),
    .req1_credit (req1_credit[2]),
    .rsp_valid   (rsp2_valid),
    .rsp_ready   (rsp2_ready),
    .rsp_data    (rsp2_data),
    .rsp_keep    (rsp2_keep),
    .rsp_tag     (rsp2_tag),
    .rsp_port    (rsp2_port),
    .rsp_last    (rsp2_last),
    .rsp_err     (rsp2_err),
    .miss_valid  (miss_valid[2]),
    .miss_addr   (miss_addr[2]),
    .miss_beats  (miss_beats[2]),
    .miss_credit (miss_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_data   (fill_data[2]),
    .fill_error  (fill_error[2]),
    .fill_credit (fill_credit[2]),
    .flush_start (slice_flush_start[2]),
    .idle        (slice_idle[2]),
    .sweeping    (slice_sweeping[2]),
    .stat_hit    (slice_stat_hit[2]),
    .stat_miss   (slice_stat_miss[2])
  );

  erc_slice u_slice3 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+3*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[3]),
    .req0_hash   (req0_hash[3]),
    .req0_tag    (req0_tag[3]),
    .req0_error  (req0_error[3]),
    .req0_wide   (req0_wide[3]),
    .req0_length (req0_length[3]),
    .req0_addr   (req0_addr[3]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[3]),
    .req1_valid  (req1_valid[3]),
    .req1_hash   (req1_hash[3]),
    .req1_tag    (req1_tag[3]),
    .req1_error  (req1_error[3]),
    .req1_wide   (req1_wide[3]),
    .req1_length (req1_length[3]),
    .req1_addr   (req1_addr[3]),
    .req1_credit (req1_credit[3]),
    .rsp_valid   (rsp3_valid),
    .rsp_ready   (rsp3_ready),
    .rsp_data    (rsp3_data),
    .rsp_keep    (rsp3_keep),
    .rsp_tag     (rsp3_tag),
    .rsp_port    (rsp3_port),
    .rsp_last    (rsp3_last),
    .rsp_err     (rsp3_err),
    .miss_valid  (miss_valid[3]),
    .miss_addr   (miss_addr[3]),
    .miss_beats  (miss_beats[3]),
    .miss_credit (miss_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_data   (fill_data[3]),
    .fill_error  (fill_error[3]),
    .fill_credit (fill_credit[3]),
    .flush_start (slice_flush_start[3]),
    .idle        (slice_idle[3]),
    .sweeping    (slice_sweeping[3]),
    .stat_hit    (slice_stat_hit[3]),
    .stat_miss   (slice_stat_miss[3])
  );

  erc_slice u_slice4 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+4*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[4]),
    .req0_hash   (req0_hash[4]),
    .req0_tag    (req0_tag[4]),
    .req0_error  (req0_error[4]),
    .req0_wide   (req0_wide[4]),
    .req0_length (req0_length[4]),
    .req0_addr   (req0_addr[4]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[4]),
    .req1_valid  (req1_valid[4]),
    .req1_hash   (req1_hash[4]),
    .req1_tag    (req1_tag[4]),
    .req1_error  (req1_error[4]),
    .req1_wide   (req1_wide[4]),
    .req1_length (req1_length[4]),
    .req1_addr   (req1_addr[4]),
    .req1_credit (req1_credit[4]),
    .rsp_valid   (rsp4_valid),
    .rsp_ready   (rsp4_ready),
    .rsp_data    (rsp4_data),
    .rsp_keep    (rsp4_keep),
    .rsp_tag     (rsp4_tag),
    .rsp_port    (rsp4_port),
    .rsp_last    (rsp4_last),
    .rsp_err     (rsp4_err),
    .miss_valid  (miss_valid[4]),
    .miss_addr   (miss_addr[4]),
    .miss_beats  (miss_beats[4]),
    .miss_credit (miss_credit[4]),
    .fill_valid  (fill_valid[4]),
    .fill_data   (fill_data[4]),
    .fill_error  (fill_error[4]),
    .fill_credit (fill_credit[4]),
    .flush_start (slice_flush_start[4]),
    .idle        (slice_idle[4]),
    .sweeping    (slice_sweeping[4]),
    .stat_hit    (slice_stat_hit[4]),
    .stat_miss   (slice_stat_miss[4])
  );

  erc_slice u_slice5 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+5*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[5]),
    .req0_hash   (req0_hash[5]),
    .req0_tag    (req0_tag[5]),
    .req0_error  (req0_error[5]),
    .req0_wide   (req0_wide[5]),
    .req0_length (req0_length[5]),
    .req0_addr   (req0_addr[5]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[5]),
    .req1_valid  (req1_valid[5]),
    .req1_hash   (req1_hash[5]),
    .req1_tag    (req1_tag[5]),
    .req1_error  (req1_error[5]),
    .req1_wide   (req1_wide[5]),
    .req1_length (req1_length[5]),
    .req1_addr   (req1_addr[5]),
    .req1_credit (req1_credit[5]),
    .rsp_valid   (rsp5_valid),
    .rsp_ready   (rsp5_ready),
    .rsp_data    (rsp5_data),
    .rsp_keep    (rsp5_keep),
    .rsp_tag     (rsp5_tag),
    .rsp_port    (rsp5_port),
    .rsp_last    (rsp5_last),
    .rsp_err     (rsp5_err),
    .miss_valid  (miss_valid[5]),
    .miss_addr   (miss_addr[5]),
    .miss_beats  (miss_beats[5]),
    .miss_credit (miss_credit[5]),
    .fill_valid  (fill_valid[5]),
    .fill_data   (fill_data[5]),
    .fill_error  (fill_error[5]),
    .fill_credit (fill_credit[5]),
    .flush_start (slice_flush_start[5]),
    .idle        (slice_idle[5]),
    .sweeping    (slice_sweeping[5]),
    .stat_hit    (slice_stat_hit[5]),
    .stat_miss   (slice_stat_miss[5])
  );

  erc_slice u_slice6 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+6*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[6]),
    .req0_hash   (req0_hash[6]),
    .req0_tag    (req0_tag[6]),
    .req0_error  (req0_error[6]),
    .req0_wide   (req0_wide[6]),
    .req0_length (req0_length[6]),
    .req0_addr   (req0_addr[6]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[6]),
    .req1_valid  (req1_valid[6]),
    .req1_hash   (req1_hash[6]),
    .req1_tag    (req1_tag[6]),
    .req1_error  (req1_error[6]),
    .req1_wide   (req1_wide[6]),
    .req1_length (req1_length[6]),
    .req1_addr   (req1_addr[6]),
    .req1_credit (req1_credit[6]),
    .rsp_valid   (rsp6_valid),
    .rsp_ready   (rsp6_ready),
    .rsp_data    (rsp6_data),
    .rsp_keep    (rsp6_keep),
    .rsp_tag     (rsp6_tag),
    .rsp_port    (rsp6_port),
    .rsp_last    (rsp6_last),
    .rsp_err     (rsp6_err),
    .miss_valid  (miss_valid[6]),
    .miss_addr   (miss_addr[6]),
    .miss_beats  (miss_beats[6]),
    .miss_credit (miss_credit[6]),
    .fill_valid  (fill_valid[6]),
    .fill_data   (fill_data[6]),
    .fill_error  (fill_error[6]),
    .fill_credit (fill_credit[6]),
    .flush_start (slice_flush_start[6]),
    .idle        (slice_idle[6]),
    .sweeping    (slice_sweeping[6]),
    .stat_hit    (slice_stat_hit[6]),
    .stat_miss   (slice_stat_miss[6])
  );

  erc_slice u_slice7 (
    .clk         (clk),
    .rst_n       (domain_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_CHAINS+7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS+7*SLICE_CHAINS +: SLICE_CHAINS]),
    .req0_valid  (req0_valid[7]),
    .req0_hash   (req0_hash[7]),
    .req0_tag    (req0_tag[7]),
    .req0_error  (req0_error[7]),
    .req0_wide   (req0_wide[7]),
    .req0_length (req0_length[7]),
    .req0_addr   (req0_addr[7]),
    .req0_spare  (1'b0),
    .req0_credit (req0_credit[7]),
    .req1_valid  (req1_valid[7]),
    .req1_hash   (req1_hash[7]),
    .req1_tag    (req1_tag[7]),
    .req1_error  (req1_error[7]),
    .req1_wide   (req1_wide[7]),
    .req1_length (req1_length[7]),
    .req1_addr   (req1_addr[7]),
    .req1_credit (req1_credit[7]),
    .rsp_valid   (rsp7_valid),
    .rsp_ready   (rsp7_ready),
    .rsp_data    (rsp7_data),
    .rsp_keep    (rsp7_keep),
    .rsp_tag     (rsp7_tag),
    .rsp_port    (rsp7_port),
    .rsp_last    (rsp7_last),
    .rsp_err     (rsp7_err),
    .miss_valid  (miss_valid[7]),
    .miss_addr   (miss_addr[7]),
    .miss_beats  (miss_beats[7]),
    .miss_credit (miss_credit[7]),
    .fill_valid  (fill_valid[7]),
    .fill_data   (fill_data[7]),
    .fill_error  (fill_error[7]),
    .fill_credit (fill_credit[7]),
    .flush_start (slice_flush_start[7]),
    .idle        (slice_idle[7]),
    .sweeping    (slice_sweeping[7]),
    .stat_hit    (slice_stat_hit[7]),
    .stat_miss   (slice_stat_miss[7])
  );

endmodule
