// Request queue of one lookup port, returning a credit for every request that leaves.
module erc_slice_input_queue
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PORT REQUEST
  input  logic                  push,
  input  logic [HASH_W-1:0]     push_hash,
  input  logic [TAG_W-1:0]      push_tag,
  input  logic                  push_error,
  input  logic                  push_wide,
  input  logic [1:0]            push_length,
  input  logic [ROW_ADDR_W-1:0] push_addr,

  // HEAD
  input  logic                  pop,
  output logic                  head_valid,
  output logic [HASH_W-1:0]     head_hash,
  output logic [TAG_W-1:0]      head_tag,
  output logic                  head_error,
  output logic                  head_wide,
  output logic [1:0]            head_length,
  output logic [ROW_ADDR_W-1:0] head_addr,

  output logic                  credit
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][HASH_W-1:0]     hashes;
  logic [DEPTH-1:0][TAG_W-1:0]      tags;
  logic [DEPTH-1:0]                 errors;
  logic [DEPTH-1:0]                 wides;
  logic [DEPTH-1:0][1:0]            lengths;
  logic [DEPTH-1:0][ROW_ADDR_W-1:0] addrs;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  // ENTRY WRITE
  // The router sends only with a credit, so the slot at the write pointer is always free.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_pointer == POINTER_W'(e)) begin
        hashes[e] <= push_hash;
        tags[e] <= push_tag;
        errors[e] <= push_error;
        wides[e] <= push_wide;
        lengths[e] <= push_length;
        addrs[e] <= push_addr;
      end
    end
  end

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      credit <= pop;
    end
  end

  // HEAD ENTRY
  assign head_valid = (count != '0);
  assign head_hash = hashes[read_pointer];
  assign head_tag = tags[read_pointer];
  assign head_error = errors[read_pointer];
  assign head_wide = wides[read_pointer];
  assign head_length = lengths[read_pointer];
  assign head_addr = addrs[read_pointer];

endmodule
