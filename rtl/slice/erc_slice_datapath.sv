// Slice datapath from the S1 read data capture to the response channel.
module erc_slice_datapath
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // S1 READ DATA
  input  logic                  s1_capture,
  input  logic [511:0]          s1_bank_data,
  input  logic [127:0]          s1_meta_word,

  // S2 ROW WRITE
  input  logic                  s2_write,
  input  logic                  s2_error,
  input  logic [1:0]            s2_start,
  input  logic [1:0]            s2_way,
  input  logic                  s2_wide,
  input  logic [1:0]            s2_length,
  input  logic [7:0]            s2_tag,
  input  logic                  s2_port,
  output logic                  row_done,

  // RESPONSE CHANNEL
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [RSP_DATA_W-1:0] rsp_data,
  output logic [LANES-1:0]      rsp_keep,
  output logic [7:0]            rsp_tag,
  output logic                  rsp_port,
  output logic                  rsp_last,
  output logic                  rsp_err
);

  logic [511:0]          aligned_values;
  logic [15:0]           aligned_scale;
  logic [15:0]           aligned_bias;

  logic                  head_valid;
  logic [511:0]          head_values;
  logic [15:0]           head_scale;
  logic [15:0]           head_bias;
  logic                  head_wide;
  logic [1:0]            head_length;
  logic [7:0]            head_tag;
  logic                  head_port;
  logic                  head_error;
  logic                  head_pop;

  logic                  advance;               // S3 and D1..D3 move together
  logic                  s3_valid;
  logic [LANES*8-1:0]    s3_values;
  logic [15:0]           s3_scale;
  logic [15:0]           s3_bias;
  logic [7:0]            s3_tag;
  logic                  s3_port;
  logic                  s3_last;
  logic [LANES-1:0]      s3_keep;
  logic                  s3_error;

  logic                  d1_valid;
  logic [7:0]            d1_tag;
  logic                  d1_port;
  logic                  d1_last;
  logic [LANES-1:0]      d1_keep;
  logic                  d1_error;
  logic                  d2_valid;
  logic [7:0]            d2_tag;
  logic                  d2_port;
  logic                  d2_last;
  logic [LANES-1:0]      d2_keep;
  logic                  d2_error;
  logic                  d3_valid;
  logic [7:0]            d3_tag;
  logic                  d3_port;
  logic                  d3_last;
  logic [LANES-1:0]      d3_keep;
  logic                  d3_error;
  logic [RSP_DATA_W-1:0] d3_results;

  logic                  response_full;

  // S2 ALIGNMENT
  erc_slice_rotator u_rotator (
    .clk        (clk),
    .capture    (s1_capture),
    .bank_data  (s1_bank_data),
    .meta_word  (s1_meta_word),
    .start      (s2_start),
    .way        (s2_way),
    .row_values (aligned_values),
    .scale      (aligned_scale),
    .bias       (aligned_bias)
  );

  // ROW QUEUE
  erc_slice_row_queue u_row_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (s2_write),
    .write_values (aligned_values),
    .write_scale  (aligned_scale),
    .write_bias   (aligned_bias),
    .write_wide   (s2_wide),
    .write_length (s2_length),
    .write_tag    (s2_tag),
    .write_port   (s2_port),
    .write_error  (s2_error),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_values  (head_values),
    .head_scale   (head_scale),
    .head_bias    (head_bias),
    .head_wide    (head_wide),
    .head_length  (head_length),
    .head_tag     (head_tag),
    .head_port    (head_port),
    .head_error   (head_error)
  );

  // S3 ELEMENT SELECT
  erc_slice_element_select u_element_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .head_valid  (head_valid),
    .head_values (head_values),
    .head_scale  (head_scale),
    .head_bias   (head_bias),
    .head_wide   (head_wide),
    .head_length (head_length),
    .head_tag    (head_tag),
    .head_port   (head_port),
    .head_error  (head_error),
    .pop         (head_pop),
    .row_done    (row_done),
    .beat_valid  (s3_valid),
    .beat_values (s3_values),
    .beat_scale  (s3_scale),
    .beat_bias   (s3_bias),
    .beat_tag    (s3_tag),
    .beat_port   (s3_port),
    .beat_last   (s3_last),
    .beat_keep   (s3_keep),
    .beat_error  (s3_error)
  );

  // PIPELINE ADVANCE
  // A bubble in D3 is always overwritten, so a stalled response channel still lets the pipeline close up.
  assign advance = ~response_full | ~d3_valid;

  // D1..D3 LANES
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    erc_dequant_lane u_lane (
      .clk     (clk),
      .advance (advance),
      .value   (s3_values[8*j +: 8]),
      .scale   (s3_scale),
      .bias    (s3_bias),
      .result  (d3_results[32*j +: 32])
    );
  end

  // D1..D3 BEAT FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else if (advance) begin
      d1_valid <= s3_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d1_tag <= s3_tag;
      d1_port <= s3_port;
      d1_last <= s3_last;
      d1_keep <= s3_keep;
      d1_error <= s3_error;
      d2_tag <= d1_tag;
      d2_port <= d1_port;
      d2_last <= d1_last;
      d2_keep <= d1_keep;
      d2_error <= d1_error;
      d3_tag <= d2_tag;
      d3_port <= d2_port;
      d3_last <= d2_last;
      d3_keep <= d2_keep;
      d3_error <= d2_error;
    end
  end

  // OUT
  erc_slice_response u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (advance & d3_valid),
    .push_data  (d3_results),
    .push_keep  (d3_keep),
    .push_tag   (d3_tag),
    .push_port  (d3_port),
    .push_last  (d3_last),
    .push_error (d3_error),
    .full       (response_full),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_keep   (rsp_keep),
    .rsp_tag    (rsp_tag),
    .rsp_port   (rsp_port),
    .rsp_last   (rsp_last),
    .rsp_err    (rsp_err)
  );

endmodule
