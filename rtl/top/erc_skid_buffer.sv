// Two-entry input stage whose ready comes straight from a register.
module erc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,        // synchronized
  input  logic             scan_en,
  input  logic             open,         // accept new transfers

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,
  output logic             empty
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;
  assign head_free = !head_valid | out_take;

  // OCCUPANCY
  // The output always comes from the head register, so the consumer sees no pointer mux. The spare
  // entry only fills while the head is held, and ready is low whenever it is full.
  assign head_load = head_free & (spare_valid | accept);
  assign spare_load = accept & !head_free;
  assign spare_valid_next = head_free ? (spare_valid & accept) : (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_q <= open & !spare_valid_next;
    end
  end

  // ENTRY DATA
  erc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  erc_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign empty = !head_valid & !spare_valid;

endmodule
