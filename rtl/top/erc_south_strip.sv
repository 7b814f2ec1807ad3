// South strip registers below one slice: miss request, miss credit, fill beat and fill credit.
module erc_south_strip
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,            // synchronized
  input  logic                   scan_en,

  // CENTRE SIDE
  output logic                   miss_valid_out,
  output logic [ROW_ADDR_W-1:0]  miss_addr_out,
  output logic [1:0]             miss_beats_out,
  input  logic                   miss_credit_in,
  input  logic                   fill_valid_in,
  input  logic [255:0]           fill_data_in,
  input  logic                   fill_error_in,
  output logic [1:0]             fill_credit_out,

  // SLICE
  input  logic                   miss_valid,
  input  logic [ROW_ADDR_W-1:0]  miss_addr,
  input  logic [1:0]             miss_beats,
  output logic                   miss_credit,
  output logic                   fill_valid,
  output logic [255:0]           fill_data,
  output logic                   fill_error,
  input  logic [1:0]             fill_credit
);

  logic miss_clk;
  logic fill_clk;

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_out <= 1'b0;
      miss_credit <= 1'b0;
      fill_valid <= 1'b0;
      fill_credit_out <= 2'd0;
    end else begin
      miss_valid_out <= miss_valid;
      miss_credit <= miss_credit_in;
      fill_valid <= fill_valid_in;
      fill_credit_out <= fill_credit;
    end
  end

  // PAYLOADS
  erc_clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (miss_valid),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  erc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid_in),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_addr_out <= miss_addr;
    miss_beats_out <= miss_beats;
  end

  always_ff @(posedge fill_clk) begin
    fill_data <= fill_data_in;
    fill_error <= fill_error_in;
  end

endmodule
