// AXI4 read address manager: per-slice miss queues, round-robin arbiter and 4 KB burst split.
module erc_read_manager
  import erc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,            // synchronized
  input  logic                          rst_pin_n,        // the pin, for ARVALID only
  input  logic                          pin_reset_n,      // the pin synchronized to clk, for ARVALID only
  input  logic                          scan_en,

  input  logic [SLICES-1:0]             miss_valid,
  input  logic [SLICES*ROW_ADDR_W-1:0]  miss_addr,
  input  logic [SLICES*2-1:0]           miss_beats,
  output logic [SLICES-1:0]             miss_credit,

  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  output logic [ADDR_W-1:0]             m_axi_araddr,
  output logic [2:0]                    m_axi_arid,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst
);

  logic [SLICES-1:0]                  head_valid;
  logic [SLICES-1:0][ROW_ADDR_W-1:0]  head_addr;
  logic [SLICES-1:0][1:0]             head_beats;
  logic [SLICES-1:0]                  head_cross;
  logic [SLICES-1:0][1:0]             head_first_len;
  logic [SLICES-1:0][1:0]             head_second_len;
  logic [SLICES-1:0]                  pop;
  logic [SLICES-1:0]                  grant;
  logic [2:0]                         grant_index;
  logic                               advance;
  logic                               take;

  logic                               ar_valid;
  logic [ROW_ADDR_W-1:0]              ar_addr;
  logic [1:0]                         ar_len;
  logic [2:0]                         ar_id;
  logic                               ar_last;
  logic                               split_pending;
  logic [1:0]                         split_len;
  logic                               ar_handshake;
  logic                               ar_offered;

  // MISS QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    erc_miss_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (miss_valid[s]),
      .push_addr  (miss_addr[s*ROW_ADDR_W +: ROW_ADDR_W]),
      .push_beats (miss_beats[2*s +: 2]),
      .head_valid (head_valid[s]),
      .head_addr  (head_addr[s]),
      .head_beats (head_beats[s]),
      .pop        (pop[s])
    );
  end

  // BURST SPLIT
  // A row of two or three beats whose first beat sits in the last one or two beats of a 4 KB page
  // is sent as two bursts. The first ends at the page boundary.
  for (genvar s = 0; s < SLICES; s++) begin : g_split
    logic [6:0] page_beat;
    logic       cross_two;
    logic       cross_three;

    assign page_beat = head_addr[s][6:0];
    assign cross_two = (head_beats[s] == 2'd2) & (page_beat == 7'h7f);
    assign cross_three = (head_beats[s] == 2'd3) & (page_beat[6:1] == 6'h3f);
    assign head_cross[s] = cross_two | cross_three;
    assign head_first_len[s] = cross_two ? 2'd0 : cross_three ? {1'b0, !page_beat[0]} : head_beats[s] - 1'b1;
    assign head_second_len[s] = cross_three ? {1'b0, page_beat[0]} : 2'd0;
  end

  // ARBITER
  assign ar_handshake = ar_offered & m_axi_arready;
  assign advance = !ar_valid | m_axi_arready;
  assign take = advance & !split_pending & (head_valid != '0);
  assign pop = grant & {SLICES{take}};

  erc_round_robin #(
    .N (SLICES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (take),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // AR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      split_pending <= 1'b0;
    end else if (advance) begin
      ar_valid <= split_pending | take;
      split_pending <= take & head_cross[grant_index];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (split_pending) begin
        ar_addr <= {ar_addr[ROW_ADDR_W-1:7] + 1'b1, 7'd0};
        ar_len <= split_len;
        ar_last <= 1'b1;
      end else begin
        ar_addr <= head_addr[grant_index];
        ar_len <= head_first_len[grant_index];
        ar_id <= grant_index;
        ar_last <= !head_cross[grant_index];
        split_len <= head_second_len[grant_index];
      end
    end
  end

  // MISS CREDITS
  // A slice's queue slot is counted free once the last burst of its row has been accepted.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        miss_credit[s] <= 1'b0;
      end else begin
        miss_credit[s] <= ar_handshake & ar_last & (ar_id == 3'(s));
      end
    end
  end

  // ARVALID is also gated by the rst_n pin itself, so it is low at every edge at which the pin is
  // low, and by the pin's synchronizer, which stays low until the clk domain's reset has cleared an
  // AR offered before the pin fell. The handshake inside uses the valid without these gates, so no
  // register samples the pin.
  assign ar_offered = ar_valid & rst_n;
  assign m_axi_arvalid = ar_offered & rst_pin_n & pin_reset_n;
  assign m_axi_araddr = {ar_addr, 5'd0};
  assign m_axi_arid = ar_id;
  assign m_axi_arlen = {6'd0, ar_len};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

endmodule
