// Reset synchronizer for assertion and release, bypassed in test mode.
module erc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the raw reset are sampled, so the domain enters and leaves reset on a clock edge
  // and no flop sees its reset input change inside its setup window.
  always_ff @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  assign reset_n_out = test_mode ? reset_n_in : stage2_n;

endmodule
