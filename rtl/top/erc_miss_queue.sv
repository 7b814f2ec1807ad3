// Two-entry miss request queue for one slice.
module erc_miss_queue
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,            // synchronized
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [ROW_ADDR_W-1:0]  push_addr,
  input  logic [1:0]             push_beats,

  output logic                   head_valid,
  output logic [ROW_ADDR_W-1:0]  head_addr,
  output logic [1:0]             head_beats,
  input  logic                   pop
);

  localparam int ENTRY_W = ROW_ADDR_W + 2;

  logic [1:0]               entry_valid;
  logic [1:0][ENTRY_W-1:0]  entry_data;
  logic                     write_pointer;
  logic                     read_pointer;

  assign head_valid = entry_valid[read_pointer];
  assign {head_beats, head_addr} = entry_data[read_pointer];

  // The slice holds MISS_CREDITS credits, so a push never finds both entries full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && (write_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (read_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] data;

    erc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {push_beats, push_addr};
    end

    assign entry_data[i] = data;
  end

endmodule
