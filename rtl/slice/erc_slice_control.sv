// Slice control: input queues, S0 arbiter, S1 decision, miss table, parking, fill buffer and install.
module erc_slice_control
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // synchronized
  input  logic                  scan_en,

  // REQUEST PORT 0
  input  logic                  req0_valid,
  input  logic [HASH_W-1:0]     req0_hash,
  input  logic [TAG_W-1:0]      req0_tag,
  input  logic                  req0_error,
  input  logic                  req0_wide,
  input  logic [1:0]            req0_length,
  input  logic [ROW_ADDR_W-1:0] req0_addr,
  output logic                  req0_credit,

  // REQUEST PORT 1
  input  logic                  req1_valid,
  input  logic [HASH_W-1:0]     req1_hash,
  input  logic [TAG_W-1:0]      req1_tag,
  input  logic                  req1_error,
  input  logic                  req1_wide,
  input  logic [1:0]            req1_length,
  input  logic [ROW_ADDR_W-1:0] req1_addr,
  output logic                  req1_credit,

  // SRAM PINS
  output logic [SET_W-1:0]      sram_address,
  output logic                  tag_enable,
  output logic                  tag_write,
  output logic [127:0]          tag_write_data,
  input  logic [127:0]          tag_read_data,
  output logic                  meta_enable,
  output logic                  meta_write,
  output logic [127:0]          meta_write_data,
  input  logic [127:0]          meta_read_data,
  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write,
  output logic [511:0]          bank_write_data,

  // DATAPATH
  output logic                  s1_capture,
  output logic                  s2_write,
  output logic                  s2_error,
  output logic [1:0]            s2_start,
  output logic [1:0]            s2_way,
  output logic                  s2_wide,
  output logic [1:0]            s2_length,
  output logic [TAG_W-1:0]      s2_tag,
  output logic                  s2_port,
  input  logic                  row_done,

  // MISS REQUEST
  output logic                  miss_valid,
  output logic [ROW_ADDR_W-1:0] miss_addr,
  output logic [1:0]            miss_beats,
  input  logic                  miss_credit,

  // FILL
  input  logic                  fill_valid,
  input  logic [255:0]          fill_data,
  input  logic                  fill_error,
  output logic [1:0]            fill_credit,

  // STATUS
  input  logic                  flush_start,
  output logic                  idle,
  output logic                  sweeping,
  output logic                  stat_hit,
  output logic                  stat_miss
);

  // PORT QUEUE HEADS
  logic                  port0_valid;
  logic [HASH_W-1:0]     port0_hash;
  logic [TAG_W-1:0]      port0_tag;
  logic                  port0_error;
  logic                  port0_wide;
  logic [1:0]            port0_length;
  logic [ROW_ADDR_W-1:0] port0_addr;
  logic                  port0_grant;
  logic                  port0_credit;
  logic                  port1_valid;
  logic [HASH_W-1:0]     port1_hash;
  logic [TAG_W-1:0]      port1_tag;
  logic                  port1_error;
  logic                  port1_wide;
  logic [1:0]            port1_length;
  logic [ROW_ADDR_W-1:0] port1_addr;
  logic                  port1_grant;
  logic                  port1_credit;

  // PARKING QUEUE
  logic                  parked_released;
  logic [HASH_W-1:0]     parked_hash;
  logic [TAG_W-1:0]      parked_tag;
  logic                  parked_port;
  logic                  parked_wide;
  logic [1:0]            parked_length;
  logic [ROW_ADDR_W-1:0] parked_addr;
  logic [2:0]            park_count;
  logic                  park_empty;
  logic                  parked_grant;
  logic                  release_parked;

  // ISSUE AND S1
  logic                  issue;
  logic                  issue_replay;
  logic [HASH_W-1:0]     issue_hash;
  logic [TAG_W-1:0]      issue_tag;
  logic                  issue_port;
  logic                  issue_error;
  logic                  issue_wide;
  logic [1:0]            issue_length;
  logic [ROW_ADDR_W-1:0] issue_addr;
  logic                  s1_valid;
  logic                  s1_parkable;
  logic [HASH_W-1:0]     s1_hash;
  logic [TAG_W-1:0]      s1_tag;
  logic                  s1_port;
  logic                  s1_wide;
  logic [1:0]            s1_length;
  logic [ROW_ADDR_W-1:0] s1_addr;
  logic                  can_merge;
  logic                  set_busy;
  logic                  free_available;
  logic                  merge;
  logic                  allocate;
  logic                  park;
  logic                  s2_release;

  // MISS TABLE
  logic                  replay_valid;
  logic [HASH_W-1:0]     replay_hash;
  logic [TAG_W-1:0]      replay_tag;
  logic                  replay_port;
  logic                  replay_error;
  logic                  replay_wide;
  logic [1:0]            replay_length;
  logic [ROW_ADDR_W-1:0] replay_addr;
  logic                  replay_last;
  logic                  replay_grant;
  logic                  table_empty;
  logic                  miss_request;
  logic                  retire;
  logic [1:0]            retire_beats;

  // INSTALL
  logic                  install_ready;
  logic [SET_W-1:0]      install_head_set;
  logic [WAY_TAG_W-1:0]  install_head_way_tag;
  logic [1:0]            install_head_length;
  logic                  install_grant;
  logic                  install_busy;
  logic                  install_write;
  logic [SET_W-1:0]      install_set;
  logic [127:0]          install_tag_word;
  logic [3:0]            install_bank_write;
  logic [1:0]            install_free_beats;
  logic [1:0]            install_row_length;

  // FILL BUFFER
  logic [511:0]          row_words;
  logic [31:0]           row_meta;
  logic                  fill_free;
  logic [1:0]            fill_free_beats;
  logic [1:0]            fill_credit_count;
  logic                  fill_empty;

  logic [SET_W-1:0]      sweep_set;

  // INPUT QUEUES
  erc_slice_input_queue u_port0_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (req0_valid),
    .push_hash   (req0_hash),
    .push_tag    (req0_tag),
    .push_error  (req0_error),
    .push_wide   (req0_wide),
    .push_length (req0_length),
    .push_addr   (req0_addr),
    .pop         (port0_grant),
    .head_valid  (port0_valid),
    .head_hash   (port0_hash),
    .head_tag    (port0_tag),
    .head_error  (port0_error),
    .head_wide   (port0_wide),
    .head_length (port0_length),
    .head_addr   (port0_addr),
    .credit      (port0_credit)
  );

  erc_slice_input_queue u_port1_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (req1_valid),
    .push_hash   (req1_hash),
    .push_tag    (req1_tag),
    .push_error  (req1_error),
    .push_wide   (req1_wide),
    .push_length (req1_length),
    .push_addr   (req1_addr),
    .pop         (port1_grant),
    .head_valid  (port1_valid),
    .head_hash   (port1_hash),
    .head_tag    (port1_tag),
    .head_error  (port1_error),
    .head_wide   (port1_wide),
    .head_length (port1_length),
    .head_addr   (port1_addr),
    .credit      (port1_credit)
  );

  // TAG SWEEP
  erc_slice_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush_start (flush_start),
    .sweeping    (sweeping),
    .sweep_set   (sweep_set)
  );

  // S0 ARBITER
  erc_slice_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .sweeping           (sweeping),
    .sweep_set          (sweep_set),
    .install_ready      (install_ready),
    .install_head_set   (install_head_set),
    .install_busy       (install_busy),
    .install_write      (install_write),
    .install_set        (install_set),
    .install_bank_write (install_bank_write),
    .install_grant      (install_grant),
    .replay_valid       (replay_valid),
    .replay_hash        (replay_hash),
    .replay_tag         (replay_tag),
    .replay_port        (replay_port),
    .replay_error       (replay_error),
    .replay_wide        (replay_wide),
    .replay_length      (replay_length),
    .replay_addr        (replay_addr),
    .replay_grant       (replay_grant),
    .parked_released    (parked_released),
    .parked_hash        (parked_hash),
    .parked_tag         (parked_tag),
    .parked_port        (parked_port),
    .parked_wide        (parked_wide),
    .parked_length      (parked_length),
    .parked_addr        (parked_addr),
    .park_count         (park_count),
    .s1_parkable        (s1_parkable),
    .parked_grant       (parked_grant),
    .port0_valid        (port0_valid),
    .port0_hash         (port0_hash),
    .port0_tag          (port0_tag),
    .port0_error        (port0_error),
    .port0_wide         (port0_wide),
    .port0_length       (port0_length),
    .port0_addr         (port0_addr),
    .port0_grant        (port0_grant),
    .port1_valid        (port1_valid),
    .port1_hash         (port1_hash),
    .port1_tag          (port1_tag),
    .port1_error        (port1_error),
    .port1_wide         (port1_wide),
    .port1_length       (port1_length),
    .port1_addr         (port1_addr),
    .port1_grant        (port1_grant),
    .s2_release         (s2_release),
    .row_done           (row_done),
    .issue              (issue),
    .issue_replay       (issue_replay),
    .issue_hash         (issue_hash),
    .issue_tag          (issue_tag),
    .issue_port         (issue_port),
    .issue_error        (issue_error),
    .issue_wide         (issue_wide),
    .issue_length       (issue_length),
    .issue_addr         (issue_addr),
    .sram_address       (sram_address),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .meta_enable        (meta_enable),
    .meta_write         (meta_write),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write)
  );

  // S1 LOOKUP
  erc_slice_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue          (issue),
    .issue_replay   (issue_replay),
    .issue_hash     (issue_hash),
    .issue_tag      (issue_tag),
    .issue_port     (issue_port),
    .issue_error    (issue_error),
    .issue_wide     (issue_wide),
    .issue_length   (issue_length),
    .issue_addr     (issue_addr),
    .s1_valid       (s1_valid),
    .s1_parkable    (s1_parkable),
    .s1_capture     (s1_capture),
    .s1_hash        (s1_hash),
    .s1_tag         (s1_tag),
    .s1_port        (s1_port),
    .s1_wide        (s1_wide),
    .s1_length      (s1_length),
    .s1_addr        (s1_addr),
    .tag_word       (tag_read_data),
    .can_merge      (can_merge),
    .set_busy       (set_busy),
    .free_available (free_available),
    .merge          (merge),
    .allocate       (allocate),
    .park           (park),
    .s2_write       (s2_write),
    .s2_error       (s2_error),
    .s2_start       (s2_start),
    .s2_way         (s2_way),
    .s2_wide        (s2_wide),
    .s2_length      (s2_length),
    .s2_tag         (s2_tag),
    .s2_port        (s2_port),
    .s2_release     (s2_release),
    .stat_hit       (stat_hit),
    .stat_miss      (stat_miss)
  );

  // MISS-MERGE TABLE
  erc_slice_miss_table u_miss_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .s1_valid        (s1_valid),
    .s1_hash         (s1_hash),
    .s1_tag          (s1_tag),
    .s1_port         (s1_port),
    .s1_wide         (s1_wide),
    .s1_length       (s1_length),
    .s1_addr         (s1_addr),
    .can_merge       (can_merge),
    .set_busy        (set_busy),
    .free_available  (free_available),
    .merge           (merge),
    .allocate        (allocate),
    .miss_valid      (miss_request),
    .miss_addr       (miss_addr),
    .miss_beats      (miss_beats),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_error      (fill_error),
    .install_ready   (install_ready),
    .install_set     (install_head_set),
    .install_way_tag (install_head_way_tag),
    .install_length  (install_head_length),
    .install_grant   (install_grant),
    .install_idle    (~install_busy),
    .install_write   (install_write),
    .retire          (retire),
    .retire_beats    (retire_beats),
    .replay_valid    (replay_valid),
    .replay_hash     (replay_hash),
    .replay_tag      (replay_tag),
    .replay_port     (replay_port),
    .replay_error    (replay_error),
    .replay_wide     (replay_wide),
    .replay_length   (replay_length),
    .replay_addr     (replay_addr),
    .replay_last     (replay_last),
    .replay_grant    (replay_grant),
    .empty           (table_empty)
  );

  // PARKING QUEUE
  // Parked lookups are released when an entry is freed or an install writes its set, the only
  // events that can change their outcome.
  assign release_parked = (replay_grant & replay_last) | install_write;

  erc_slice_park_queue u_park_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .s1_lookup     (s1_parkable),
    .park          (park),
    .s1_hash       (s1_hash),
    .s1_tag        (s1_tag),
    .s1_port       (s1_port),
    .s1_wide       (s1_wide),
    .s1_length     (s1_length),
    .s1_addr       (s1_addr),
    .release_all   (release_parked),
    .pop           (parked_grant),
    .head_released (parked_released),
    .head_hash     (parked_hash),
    .head_tag      (parked_tag),
    .head_port     (parked_port),
    .head_wide     (parked_wide),
    .head_length   (parked_length),
    .head_addr     (parked_addr),
    .count         (park_count),
    .empty         (park_empty)
  );

  // INSTALL
  erc_slice_install u_install (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_grant      (install_grant),
    .head_set        (install_head_set),
    .head_way_tag    (install_head_way_tag),
    .head_length     (install_head_length),
    .tag_word        (tag_read_data),
    .meta_word       (meta_read_data),
    .row_words       (row_words),
    .row_meta        (row_meta),
    .row_length      (install_row_length),
    .busy            (install_busy),
    .write_issue     (install_write),
    .set             (install_set),
    .tag_write_data  (install_tag_word),
    .meta_write_data (meta_write_data),
    .bank_write      (install_bank_write),
    .bank_write_data (bank_write_data),
    .free_beats      (install_free_beats)
  );

  // The sweep writes zero words, so the tag write data is the install word masked.
  assign tag_write_data = sweeping ? '0 : install_tag_word;

  // FILL BUFFER
  // Slots are freed when the install write is issued, or when an errored row is retired.
  assign fill_free = install_write | retire;
  assign fill_free_beats = install_write ? install_free_beats : retire_beats;

  erc_slice_fill_buffer u_fill_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .row_length  (install_row_length),
    .row_words   (row_words),
    .row_meta    (row_meta),
    .free        (fill_free),
    .free_beats  (fill_free_beats),
    .fill_credit (fill_credit_count),
    .empty       (fill_empty)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~port0_valid & ~port1_valid & ~s1_valid & ~s2_write & park_empty & table_empty
            & fill_empty & ~sweeping & ~install_busy;
    end
  end

  // HANDSHAKE OUTPUTS
  assign req0_credit = port0_credit & rst_n;
  assign req1_credit = port1_credit & rst_n;
  assign miss_valid = miss_request & rst_n;
  assign fill_credit = fill_credit_count & {2{rst_n}};

endmodule
