// Round-robin arbiter: the requester after the last grant goes first.
module erc_round_robin #(
  parameter int N = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,            // synchronized
  input  logic [N-1:0]         request,
  input  logic                 advance,          // the grant is taken this cycle
  output logic [N-1:0]         grant,
  output logic [$clog2(N)-1:0] grant_index
);

  logic [N-1:0] after_last;                      // requesters above the last grant
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  assign masked = request & after_last;
  assign masked_first = masked & (~masked + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_first : request_first;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | i[$clog2(N)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance && (request != '0)) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
