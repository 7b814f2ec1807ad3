// Ring of fill beat slots holding fetched rows until their install.
module erc_slice_fill_buffer
  import erc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FILL BEATS
  input  logic         fill_valid,
  input  logic [255:0] fill_data,

  // OLDEST ROW
  input  logic [1:0]   row_length,
  output logic [511:0] row_words,               // value words 0..3 of the oldest row
  output logic [31:0]  row_meta,                // scale in 15:0, bias in 31:16

  // SLOT RELEASE
  input  logic         free,
  input  logic [1:0]   free_beats,
  output logic [1:0]   fill_credit,
  output logic         empty
);

  localparam int SLOTS = FILL_BEATS;

  logic [SLOTS-1:0][255:0] slots;
  logic [SLOTS-1:0]        slot_clk;
  logic [SLOTS-1:0]        write_slot;          // one-hot ring pointers
  logic [SLOTS-1:0]        read_slot;
  logic [SLOTS-1:0]        beat1_slot;
  logic [SLOTS-1:0]        beat2_slot;
  logic [2:0]              used;
  logic [255:0]            beat0;
  logic [255:0]            beat1;
  logic [31:0]             beat2_low;

  function automatic logic [SLOTS-1:0] ring_step(input logic [SLOTS-1:0] slot, input int steps);
    logic [SLOTS-1:0] next;
    next = slot;
    for (int i = 0; i < steps; i++) begin
      next = {next[SLOTS-2:0], next[SLOTS-1]};
    end
    return next;
  endfunction

  // SLOT STORAGE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [255:0] data;

    erc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (fill_valid & write_slot[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      data <= fill_data;
    end

    assign slots[s] = data;
  end

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      used <= '0;
      fill_credit <= '0;
    end else begin
      if (fill_valid) begin
        write_slot <= ring_step(write_slot, 1);
      end
      if (free) begin
        case (free_beats)
          2'd1: read_slot <= ring_step(read_slot, 1);
          2'd2: read_slot <= ring_step(read_slot, 2);
          default: read_slot <= ring_step(read_slot, 3);
        endcase
      end
      used <= used + 3'(fill_valid) - (free ? {1'b0, free_beats} : 3'd0);
      fill_credit <= free ? free_beats : 2'd0;
    end
  end

  // OLDEST ROW
  assign beat1_slot = ring_step(read_slot, 1);
  assign beat2_slot = ring_step(read_slot, 2);

  always_comb begin
    beat0 = '0;
    beat1 = '0;
    beat2_low = '0;
    for (int s = 0; s < SLOTS; s++) begin
      beat0 = beat0 | ({256{read_slot[s]}} & slots[s]);
      beat1 = beat1 | ({256{beat1_slot[s]}} & slots[s]);
      beat2_low = beat2_low | ({32{beat2_slot[s]}} & 32'(slots[s]));
    end
  end

  assign row_words = {beat1, beat0};

  // Scale and bias follow the value bytes, at byte 16, 32, 48 or 64 of the row.
  always_comb begin
    case (row_length)
      2'd0: row_meta = beat0[159:128];
      2'd1: row_meta = beat1[31:0];
      2'd2: row_meta = beat1[159:128];
      default: row_meta = beat2_low;
    endcase
  end

  assign empty = (used == '0);

endmodule
