// Read data capture and alignment of a row to word 0.
module erc_slice_rotator (
  input  logic         clk,
  input  logic         capture,
  input  logic [511:0] bank_data,
  input  logic [127:0] meta_word,
  input  logic [1:0]   start,
  input  logic [1:0]   way,
  output logic [511:0] row_values,
  output logic [15:0]  scale,
  output logic [15:0]  bias
);

  logic [3:0][127:0] bank_words;                // one word per bank
  logic [3:0][31:0]  way_meta;                  // scale and bias per way
  logic [31:0]       selected_meta;             // the hit way's scale and bias

  // S1 CAPTURE
  always_ff @(posedge clk) begin
    if (capture) begin
      bank_words <= bank_data;
      way_meta <= meta_word;
    end
  end

  // WORD ROTATION
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_values[128*k +: 128] = bank_words[2'(k) + start];
    end
  end

  // WAY SCALE AND BIAS
  assign selected_meta = way_meta[way];
  assign scale = selected_meta[15:0];
  assign bias = selected_meta[31:16];

endmodule
