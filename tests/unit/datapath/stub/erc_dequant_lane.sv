// Stand-in dequantize lane that forwards a pattern of its inputs through three stages.
module erc_dequant_lane (
  input  logic        clk,
  input  logic        advance,
  input  logic [7:0]  value,
  input  logic [15:0] scale,
  input  logic [15:0] bias,
  output logic [31:0] result
);

  logic [31:0] d1;
  logic [31:0] d2;
  logic [31:0] d3;

  always_ff @(posedge clk) begin
    if (advance) begin
      d1 <= {value, scale[11:0] ^ {8'h00, scale[15:12]}, bias[11:0] ^ {8'h00, bias[15:12]}};
      d2 <= d1;
      d3 <= d2;
    end
  end

  assign result = d3;

endmodule
