// Reset sequence of the clk domain, stepped by ctrl_clk so that the AXI4-Lite port closes first.
module erc_reset_sequence (
  input  logic ctrl_clk,
  input  logic test_mode,
  input  logic pin_reset_n,        // rst_n synchronized to clk
  output logic domain_reset_n,     // into every clk domain synchronizer
  output logic port_open           // AXI4-Lite readies allowed
);

  logic pin_running;
  logic domain_running;
  logic domain_settled;

  // The clk domain's synchronizers take the reset two ctrl_clk edges after the port has closed, so
  // a write taken at the last open edge reaches its register before any clk register resets. The
  // port opens again only after the clk domain has left reset. No reset here, because these flops
  // carry the reset itself.
  always_ff @(posedge ctrl_clk) begin
    pin_running <= pin_reset_n;
    domain_running <= pin_running;
    domain_settled <= domain_running;
  end

  assign domain_reset_n = test_mode ? pin_reset_n : domain_running;
  assign port_open = pin_running & domain_running & domain_settled;

endmodule
