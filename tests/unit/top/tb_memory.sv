// AXI4 read subordinate for the top-level unit bench: in order per ID, beats of different IDs mixed.
module tb_memory
  import tb_top_pkg::*;
(
  input  logic          clk,
  input  logic          aresetn,

  input  logic          arvalid,
  output logic          arready,
  input  logic [47:0]   araddr,
  input  logic [2:0]    arid,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,

  output logic          rvalid,
  input  logic          rready,
  output logic [255:0]  rdata,
  output logic [2:0]    rid,
  output logic [1:0]    rresp,
  output logic          rlast,

  input  int unsigned   arready_percent,
  input  int unsigned   rvalid_percent,
  input  int unsigned   latency
);

  typedef struct packed {
    logic [42:0] beat_addr;
    logic [1:0]  beats_left;
    logic [31:0] due;
  } burst_t;

  burst_t      bursts [8][$];
  int unsigned cycle;
  int unsigned bursts_seen;
  int unsigned split_bursts;
  logic        ar_held;
  logic [47:0] ar_held_addr;
  logic [2:0]  ar_held_id;
  logic [7:0]  ar_held_len;

  always @(posedge clk) begin
    cycle++;
    if (!aresetn) begin
      // AXI4 lets ARREADY take any value in reset, so it keeps toggling here and the manager's
      // own reset gate is what stops a handshake.
      for (int i = 0; i < 8; i++) begin
        bursts[i].delete();
      end
      arready <= ($urandom % 100) < arready_percent;
      rvalid <= 1'b0;
      ar_held = 1'b0;
    end else begin

      // ADDRESS CHANNEL
      if (ar_held && !(arvalid && ar_held_addr == araddr && ar_held_id == arid && ar_held_len == arlen)) begin
        fail("AR changed or dropped before its handshake");
      end
      ar_held = arvalid && !arready;
      ar_held_addr = araddr;
      ar_held_id = arid;
      ar_held_len = arlen;
      if (arvalid && arready) begin
        burst_t b;
        bursts_seen++;
        if (araddr[4:0] != 5'd0 || arsize != 3'd5 || arburst != 2'b01 || arlen > 8'd2) begin
          fail($sformatf("bad AR: addr %h size %0d burst %0d len %0d", araddr, arsize, arburst, arlen));
        end
        if ({1'b0, araddr[11:5]} + {1'b0, arlen} > 8'd127) begin
          fail($sformatf("AR at %h, %0d beats, crosses 4 KB", araddr, arlen + 1));
        end
        if (araddr[11:5] == 7'd0) begin
          split_bursts++;
        end
        b.beat_addr = araddr[47:5];
        b.beats_left = arlen[1:0];
        b.due = cycle + latency;
        bursts[arid].push_back(b);
      end
      arready <= ($urandom % 100) < arready_percent;

      // DATA CHANNEL
      if (rvalid && rready) begin
        if (bursts[rid][0].beats_left == 2'd0) begin
          void'(bursts[rid].pop_front());
        end else begin
          bursts[rid][0].beats_left--;
          bursts[rid][0].beat_addr++;
        end
        rvalid <= 1'b0;
      end
      if (!rvalid || rready) begin
        int start;
        int pick;
        pick = -1;
        start = int'($urandom % 8);
        if (($urandom % 100) < rvalid_percent) begin
          for (int k = 0; k < 8; k++) begin
            int i;
            i = (start + k) % 8;
            if (pick < 0 && bursts[i].size() != 0 && bursts[i][0].due <= cycle) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          rvalid <= 1'b1;
          rid <= 3'(pick);
          rdata <= beat_pattern(bursts[pick][0].beat_addr);
          rresp <= beat_is_error(bursts[pick][0].beat_addr) ? 2'b10 : 2'b00;
          rlast <= (bursts[pick][0].beats_left == 2'd0);
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

endmodule
