// R channel skid and fill bus centre register, forwarding each beat to its slice under credit.
module erc_fill_router
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // synchronized
  input  logic                  scan_en,

  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [255:0]          m_axi_rdata,
  input  logic [2:0]            m_axi_rid,
  input  logic [1:0]            m_axi_rresp,

  input  logic [SLICES*2-1:0]   fill_credit,
  output logic [SLICES-1:0]     fill_valid,       // one-hot target slice
  output logic [255:0]          fill_data,
  output logic                  fill_error
);

  localparam int BEAT_W = 256 + 3 + 1;
  localparam int CREDIT_W = $clog2(FILL_BEATS + 1);

  logic                              beat_valid;
  logic [BEAT_W-1:0]                 beat;
  logic [255:0]                      beat_data;
  logic [2:0]                        beat_id;
  logic                              beat_error;
  logic                              forward;
  logic                              unused_skid_empty;
  logic [SLICES-1:0]                 forward_slice;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits_next;
  logic [SLICES-1:0]                 credit_available;

  // R SKID
  erc_skid_buffer #(
    .WIDTH (BEAT_W)
  ) u_read_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rresp != 2'b00, m_axi_rid, m_axi_rdata}),
    .out_valid (beat_valid),
    .out_data  (beat),
    .out_take  (forward),
    .empty     (unused_skid_empty)
  );

  assign {beat_error, beat_id, beat_data} = beat;

  // FORWARD UNDER CREDIT
  assign forward = beat_valid & credit_available[beat_id];

  always_comb begin
    forward_slice = '0;
    forward_slice[beat_id] = forward;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= forward_slice;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= beat_data;
    fill_error <= beat_error;
  end

  // FILL CREDITS
  // A slice frees up to three beat slots in one cycle while one beat may be sent to it.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credits_next[s] = credits[s] + CREDIT_W'(fill_credit[2*s +: 2]) - CREDIT_W'(forward_slice[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credits[s] <= CREDIT_W'(FILL_BEATS);
        credit_available[s] <= 1'b1;
      end else begin
        credits[s] <= credits_next[s];
        credit_available[s] <= (credits_next[s] != '0);
      end
    end
  end

endmodule
