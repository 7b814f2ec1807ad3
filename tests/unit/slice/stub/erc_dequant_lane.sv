// Stand-in lane for the slice bench: three advancing stages that pass value, scale and bias through.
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

  always_ff @(posedge clk) begin
    if (advance) begin
      d1 <= {value, scale[11:0], bias[11:0]};
      d2 <= d1;
      result <= d2;
    end
  end

endmodule
