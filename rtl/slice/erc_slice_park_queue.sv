// Parking queue for lookups that could neither merge nor allocate.
module erc_slice_park_queue
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // S1 LOOKUP
  input  logic                  s1_lookup,      // S1 holds a lookup that can park
  input  logic                  park,           // S1 decision
  input  logic [HASH_W-1:0]     s1_hash,
  input  logic [TAG_W-1:0]      s1_tag,
  input  logic                  s1_port,
  input  logic                  s1_wide,
  input  logic [1:0]            s1_length,
  input  logic [ROW_ADDR_W-1:0] s1_addr,

  // RELEASE AND REISSUE
  input  logic                  release_all,
  input  logic                  pop,
  output logic                  head_released,
  output logic [HASH_W-1:0]     head_hash,
  output logic [TAG_W-1:0]      head_tag,
  output logic                  head_port,
  output logic                  head_wide,
  output logic [1:0]            head_length,
  output logic [ROW_ADDR_W-1:0] head_addr,

  output logic [2:0]            count,
  output logic                  empty
);

  localparam int DEPTH = PARK_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][HASH_W-1:0]     hashes;
  logic [DEPTH-1:0][TAG_W-1:0]      tags;
  logic [DEPTH-1:0]                 ports;
  logic [DEPTH-1:0]                 wides;
  logic [DEPTH-1:0][1:0]            lengths;
  logic [DEPTH-1:0][ROW_ADDR_W-1:0] addrs;

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [2:0]           released_count;         // released lookups at the head
  logic [2:0]           count_next;

  assign write_pointer = read_pointer + count[POINTER_W-1:0];

  // ENTRY WRITE
  // The S1 lookup is written at the tail whether or not it parks, so the data flops do not wait
  // for the decision. The arbiter keeps a slot free for every lookup in S1 that can park.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (s1_lookup && write_pointer == POINTER_W'(e)) begin
        hashes[e] <= s1_hash;
        tags[e] <= s1_tag;
        ports[e] <= s1_port;
        wides[e] <= s1_wide;
        lengths[e] <= s1_length;
        addrs[e] <= s1_addr;
      end
    end
  end

  // OCCUPANCY AND RELEASE
  // A release also covers a lookup parked on the same edge, because its decision was taken from the
  // table as it was before the event.
  assign count_next = count + 3'(park) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
      released_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      if (release_all) begin
        released_count <= count_next;
      end else begin
        released_count <= released_count - 3'(pop);
      end
    end
  end

  // HEAD ENTRY
  assign head_released = (released_count != '0);
  assign head_hash = hashes[read_pointer];
  assign head_tag = tags[read_pointer];
  assign head_port = ports[read_pointer];
  assign head_wide = wides[read_pointer];
  assign head_length = lengths[read_pointer];
  assign head_addr = addrs[read_pointer];
  assign empty = (count == '0);

endmodule
