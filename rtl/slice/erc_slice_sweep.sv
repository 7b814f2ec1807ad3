// Tag sweep that writes every set invalid after reset and on a flush.
module erc_slice_sweep
  import erc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush_start,
  output logic             sweeping,
  output logic [SET_W-1:0] sweep_set
);

  // The sweep starts from reset, so the tags are invalid before the first lookup is issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (flush_start) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweeping <= 1'b0;
      end
    end
  end

endmodule
