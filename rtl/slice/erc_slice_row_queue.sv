// Queue of aligned rows between S2 and the element select.
module erc_slice_row_queue
  import erc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [511:0] write_values,
  input  logic [15:0]  write_scale,
  input  logic [15:0]  write_bias,
  input  logic         write_wide,
  input  logic [1:0]   write_length,
  input  logic [7:0]   write_tag,
  input  logic         write_port,
  input  logic         write_error,

  input  logic         pop,
  output logic         head_valid,
  output logic [511:0] head_values,
  output logic [15:0]  head_scale,
  output logic [15:0]  head_bias,
  output logic         head_wide,
  output logic [1:0]   head_length,
  output logic [7:0]   head_tag,
  output logic         head_port,
  output logic         head_error
);

  localparam int DEPTH = ROW_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][511:0] values;
  logic [DEPTH-1:0][15:0]  scales;
  logic [DEPTH-1:0][15:0]  biases;
  logic [DEPTH-1:0]        wides;
  logic [DEPTH-1:0][1:0]   lengths;
  logic [DEPTH-1:0][7:0]   tags;
  logic [DEPTH-1:0]        ports;
  logic [DEPTH-1:0]        errors;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  // ENTRY WRITE
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_pointer == POINTER_W'(e)) begin
        values[e] <= write_values;
        scales[e] <= write_scale;
        biases[e] <= write_bias;
        wides[e] <= write_wide;
        lengths[e] <= write_length;
        tags[e] <= write_tag;
        ports[e] <= write_port;
        errors[e] <= write_error;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(pop);
    end
  end

  // HEAD ENTRY
  assign head_valid = (count != '0);
  assign head_values = values[read_pointer];
  assign head_scale = scales[read_pointer];
  assign head_bias = biases[read_pointer];
  assign head_wide = wides[read_pointer];
  assign head_length = lengths[read_pointer];
  assign head_tag = tags[read_pointer];
  assign head_port = ports[read_pointer];
  assign head_error = errors[read_pointer];

endmodule
