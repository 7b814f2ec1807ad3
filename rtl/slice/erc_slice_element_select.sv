// S3 stage: splits the head row into beats of LANES elements.
module erc_slice_element_select
  import erc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,

  input  logic                 head_valid,
  input  logic [511:0]         head_values,
  input  logic [15:0]          head_scale,
  input  logic [15:0]          head_bias,
  input  logic                 head_wide,
  input  logic [1:0]           head_length,
  input  logic [7:0]           head_tag,
  input  logic                 head_port,
  input  logic                 head_error,
  output logic                 pop,
  output logic                 row_done,

  output logic                 beat_valid,
  output logic [LANES*8-1:0]   beat_values,
  output logic [15:0]          beat_scale,
  output logic [15:0]          beat_bias,
  output logic [7:0]           beat_tag,
  output logic                 beat_port,
  output logic                 beat_last,
  output logic [LANES-1:0]     beat_keep,
  output logic                 beat_error
);

  localparam int MAX_ELEMENTS = 128;
  localparam int MAX_BEATS = (MAX_ELEMENTS + LANES - 1) / LANES;
  localparam int BEAT_W = $clog2(MAX_BEATS);
  localparam int CANDIDATES = 1 << BEAT_W;

  logic [BEAT_W-1:0]         beat;                 // beat of the head row
  logic [7:0][BEAT_W-1:0]    last_beat_table;      // indexed by {wide, length}
  logic [7:0][LANES-1:0]     last_keep_table;
  logic [2:0]                format;
  logic                      take;
  logic                      last;
  logic [LANES-1:0]          keep;
  logic [LANES-1:0][7:0]     lane_values;

  // LAST BEAT AND KEEP PER FORMAT
  for (genvar f = 0; f < 8; f++) begin : g_format
    localparam int ELEMENTS = 16 * (f % 4 + 1) * ((f >= 4) ? 1 : 2);
    localparam int BEATS = (ELEMENTS + LANES - 1) / LANES;
    localparam int LAST_COUNT = ELEMENTS - (BEATS - 1) * LANES;

    assign last_beat_table[f] = BEAT_W'(BEATS - 1);
    assign last_keep_table[f] = LANES'((1 << LAST_COUNT) - 1);
  end

  assign format = {head_wide, head_length};
  assign take = advance & head_valid;
  assign last = head_error | (beat == last_beat_table[format]);
  assign pop = take & last;

  always_comb begin
    if (head_error) begin
      keep = '0;
    end else if (last) begin
      keep = last_keep_table[format];
    end else begin
      keep = '1;
    end
  end

  // ELEMENT SELECT
  // Each lane picks from the few elements that can reach it (element beat*LANES+lane), so the
  // mux depth follows the beat count and not the 512-bit row width.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [CANDIDATES-1:0][3:0] nibble_candidates;
    logic [CANDIDATES-1:0][7:0] byte_candidates;

    for (genvar b = 0; b < CANDIDATES; b++) begin : g_beat
      localparam int ELEMENT = b * LANES + j;

      if (ELEMENT < 128) begin : g_nibble
        assign nibble_candidates[b] = head_values[4*ELEMENT +: 4];
      end else begin : g_no_nibble
        assign nibble_candidates[b] = '0;
      end

      if (ELEMENT < 64) begin : g_byte
        assign byte_candidates[b] = head_values[8*ELEMENT +: 8];
      end else begin : g_no_byte
        assign byte_candidates[b] = '0;
      end
    end

    assign lane_values[j] = head_wide ? byte_candidates[beat] : {4'b0000, nibble_candidates[beat]};
  end

  // BEAT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      beat_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= pop;
      if (advance) begin
        beat_valid <= head_valid;
      end
      if (take) begin
        beat <= last ? '0 : beat + 1'b1;
      end
    end
  end

  // S3 REGISTER
  always_ff @(posedge clk) begin
    if (take) begin
      beat_values <= lane_values;
      beat_scale <= head_scale;
      beat_bias <= head_bias;
      beat_tag <= head_tag;
      beat_port <= head_port;
      beat_last <= last;
      beat_keep <= keep;
      beat_error <= head_error;
    end
  end

endmodule
