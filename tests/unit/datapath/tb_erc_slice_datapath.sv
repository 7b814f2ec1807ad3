// Self-checking unit testbench of the slice datapath with a stand-in for the slice control.
module tb_erc_slice_datapath;
  import erc_pkg::*;

  localparam int WRITE_TO_BEAT = 6;             // S2 cycle to first-beat handshake cycle
  localparam int STREAM_ROWS = 600;
  localparam int WATCHDOG = 64;

  typedef enum int {PHASE_DIRECTED, PHASE_STREAM, PHASE_RANDOM, PHASE_DRAIN} phase_t;

  typedef struct packed {
    bit         valid;
    bit         write;
    bit         error;
    bit         wide;
    bit [1:0]   length;
    bit [1:0]   start;
    bit [1:0]   way;
    bit [7:0]   tag;
    bit         port;
    bit [511:0] banks;
    bit [127:0] meta;
  } lookup_t;

  typedef struct packed {
    logic [RSP_DATA_W-1:0] data;
    logic [LANES-1:0]      keep;
    logic [7:0]            tag;
    logic                  port;
    logic                  last;
    logic                  err;
    int                    row;
    int                    beat;
    int                    write_cycle;
  } beat_t;

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  s1_capture = 1'b0;
  logic [511:0]          s1_bank_data = '0;
  logic [127:0]          s1_meta_word = '0;
  logic                  s2_write = 1'b0;
  logic                  s2_error = 1'b0;
  logic [1:0]            s2_start = '0;
  logic [1:0]            s2_way = '0;
  logic                  s2_wide = 1'b0;
  logic [1:0]            s2_length = '0;
  logic [7:0]            s2_tag = '0;
  logic                  s2_port = 1'b0;
  logic                  row_done;
  logic                  rsp_valid;
  logic                  rsp_ready = 1'b0;
  logic [RSP_DATA_W-1:0] rsp_data;
  logic [LANES-1:0]      rsp_keep;
  logic [7:0]            rsp_tag;
  logic                  rsp_port;
  logic                  rsp_last;
  logic                  rsp_err;

  erc_slice_datapath dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s1_capture   (s1_capture),
    .s1_bank_data (s1_bank_data),
    .s1_meta_word (s1_meta_word),
    .s2_write     (s2_write),
    .s2_error     (s2_error),
    .s2_start     (s2_start),
    .s2_way       (s2_way),
    .s2_wide      (s2_wide),
    .s2_length    (s2_length),
    .s2_tag       (s2_tag),
    .s2_port      (s2_port),
    .row_done     (row_done),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_keep     (rsp_keep),
    .rsp_tag      (rsp_tag),
    .rsp_port     (rsp_port),
    .rsp_last     (rsp_last),
    .rsp_err      (rsp_err)
  );

  always #1 clk = ~clk;

  // RANDOM SOURCE
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // EXPECTED LANE RESULT
`ifdef ERC_REAL_LANE
  function automatic real bf16_value(logic [15:0] x);
    logic [10:0] exponent;
    exponent = 11'(int'(x[14:7]) - 127 + 1023);
    return $bitstoreal({x[15], exponent, x[6:0], 45'b0});
  endfunction

  // Scale and bias stay normal with exponents close together, so the double sum is exact and
  // one conversion gives the round-to-nearest-even FP32 result.
  function automatic logic [31:0] lane_result(logic [7:0] value, logic [15:0] scale, logic [15:0] bias);
    logic [63:0] sum;
    logic [7:0]  exponent;
    logic [28:0] rest;
    logic        round_up;
    sum = $realtobits(real'(value) * bf16_value(scale) + bf16_value(bias));
    if (sum[62:52] == 11'd0) begin
      return {sum[63], 31'b0};
    end
    exponent = 8'(int'(sum[62:52]) - 1023 + 127);
    rest = sum[28:0];
    round_up = (rest > 29'h1000_0000) || (rest == 29'h1000_0000 && sum[29]);
    return {sum[63], {exponent, sum[51:29]} + 31'(round_up)};
  endfunction

  function automatic logic [15:0] random_bf16();
    return {random32() % 2 == 0, 8'(random_range(120, 134)), 7'(random32())};
  endfunction
`else
  function automatic logic [31:0] lane_result(logic [7:0] value, logic [15:0] scale, logic [15:0] bias);
    return {value, scale[11:0] ^ {8'h00, scale[15:12]}, bias[11:0] ^ {8'h00, bias[15:12]}};
  endfunction

  function automatic logic [15:0] random_bf16();
    return 16'(random32());
  endfunction
`endif

  // ROW FORMAT
  function automatic int row_elements(bit wide, bit [1:0] length);
    return 16 * (int'(length) + 1) * (wide ? 1 : 2);
  endfunction

  function automatic lookup_t random_lookup(bit error, bit write, bit wide, bit [1:0] length,
                                            bit [1:0] start, bit [1:0] way);
    lookup_t lookup;
    lookup.valid = 1'b1;
    lookup.write = write;
    lookup.error = error;
    lookup.wide = wide;
    lookup.length = length;
    lookup.start = start;
    lookup.way = way;
    lookup.tag = 8'(random32());
    lookup.port = random32() % 2 == 1;
    for (int i = 0; i < 16; i++) begin
      lookup.banks[32*i +: 32] = random32();
    end
    for (int w = 0; w < 4; w++) begin
      lookup.meta[32*w +: 16] = random_bf16();
      lookup.meta[32*w+16 +: 16] = random_bf16();
    end
    return lookup;
  endfunction

  // SCOREBOARD
  beat_t   expected[$];
  int      errors = 0;
  int      cycle = 0;
  int      rows_written = 0;
  int      rows_done = 0;
  int      beats_checked = 0;
  int      slots = ROW_QUEUE_DEPTH;
  int      last_handshake = -1;
  int      waiting = 0;
  int      format_rows[8][4];
  int      error_rows = 0;
  int      full_cycles = 0;
  int      resets = 0;
  int      writes_after_reset = 0;
  bit      reset_before = 1'b1;
  int      longest_stall = 0;
  int      stall = 0;
  int      stream_beats = 0;
  int      stream_first = -1;
  int      stream_last = -1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic add_expected(lookup_t lookup);
    logic [511:0] aligned;
    logic [15:0]  scale;
    logic [15:0]  bias;
    int           elements;
    int           beats;
    beat_t        beat;
    for (int k = 0; k < 4; k++) begin
      aligned[128*k +: 128] = lookup.banks[128*((int'(lookup.start) + k) % 4) +: 128];
    end
    scale = lookup.meta[32*lookup.way +: 16];
    bias = lookup.meta[32*lookup.way+16 +: 16];
    elements = row_elements(lookup.wide, lookup.length);
    beats = lookup.error ? 1 : (elements + LANES - 1) / LANES;
    for (int b = 0; b < beats; b++) begin
      beat = '0;
      beat.tag = lookup.tag;
      beat.port = lookup.port;
      beat.last = (b == beats - 1);
      beat.err = lookup.error;
      beat.row = rows_written;
      beat.beat = b;
      beat.write_cycle = cycle;
      for (int j = 0; j < LANES; j++) begin
        int element;
        logic [7:0] value;
        element = b * LANES + j;
        if (!lookup.error && element < elements) begin
          beat.keep[j] = 1'b1;
          value = lookup.wide ? aligned[8*element +: 8] : {4'b0000, aligned[4*element +: 4]};
          beat.data[32*j +: 32] = lane_result(value, scale, bias);
        end
      end
      expected.push_back(beat);
    end
    rows_written++;
    if (lookup.error) begin
      error_rows++;
    end else begin
      format_rows[{lookup.wide, lookup.length}][lookup.start]++;
    end
  endtask

  task automatic check_beat(beat_t want);
    if (rsp_keep !== want.keep || rsp_tag !== want.tag || rsp_port !== want.port ||
        rsp_last !== want.last || rsp_err !== want.err) begin
      fail($sformatf("row %0d beat %0d: got keep %h tag %h port %0d last %0d err %0d, want keep %h tag %h port %0d last %0d err %0d",
                     want.row, want.beat, rsp_keep, rsp_tag, rsp_port, rsp_last, rsp_err,
                     want.keep, want.tag, want.port, want.last, want.err));
    end
    for (int j = 0; j < LANES; j++) begin
      if (want.keep[j] && rsp_data[32*j +: 32] !== want.data[32*j +: 32]) begin
        fail($sformatf("row %0d beat %0d lane %0d: got %h want %h", want.row, want.beat, j,
                       rsp_data[32*j +: 32], want.data[32*j +: 32]));
      end
    end
    beats_checked++;
  endtask

  // STIMULUS STATE
  phase_t  phase = PHASE_DIRECTED;
  lookup_t s1_lookup = '0;
  lookup_t s2_lookup = '0;
  lookup_t directed[$];
  int      reset_left = 8;
  int      segment_left = 0;
  int      ready_mode = 0;
  int      ready_run = 0;
  int      issue_percent = 100;
  int      error_percent = 10;
  int      miss_percent = 10;
  int      garbage_percent = 30;
  int      stream_issued = 0;
  int      random_cycles = 30000;
  int      random_end = 0;
  int      seed = 1;
  bit      exact_timing = 1'b1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      rng = rng ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    end
    void'($value$plusargs("cycles=%d", random_cycles));
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    for (int f = 0; f < 8; f++) begin
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 4; w++) begin
          directed.push_back(random_lookup(1'b0, 1'b1, f[2], f[1:0], s[1:0], w[1:0]));
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      directed.push_back(random_lookup(1'b1, 1'b1, i[2], i[1:0], 2'(i), 2'(i)));
    end
    $display("LANES %0d seed %0d", LANES, seed);
  end

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return chance(50);
      2: return chance(90);
      3: return chance(10);
      4: return 1'b0;
      5: return !rsp_ready;
      default: begin
        if (ready_run == 0) begin
          ready_run = random_range(1, 40);
          return !rsp_ready;
        end
        ready_run--;
        return rsp_ready;
      end
    endcase
  endfunction

  function automatic bit pipeline_empty();
    return expected.size() == 0 && !s1_lookup.valid && !s2_lookup.valid && slots == ROW_QUEUE_DEPTH;
  endfunction

  always @(posedge clk) begin
    lookup_t issue;
    bit      ready;
    bit      reset_next;
    issue = '0;

    // MONITOR
    if (!rst_n && rsp_valid) begin
      fail("rsp_valid high during reset");
    end
    if (rst_n && row_done) begin
      rows_done++;
      slots++;
      if (rows_done > rows_written) begin
        fail("row_done without a row");
      end
    end
    if (rsp_valid && rsp_ready) begin
      if (expected.size() == 0) begin
        fail("beat with none expected");
      end else begin
        beat_t want;
        want = expected.pop_front();
        if (exact_timing) begin
          int     due;
          due = want.write_cycle + WRITE_TO_BEAT + want.beat;
          if (last_handshake + 1 > due) begin
            due = last_handshake + 1;
          end
          if (cycle != due) begin
            fail($sformatf("row %0d beat %0d at cycle %0d, due at %0d", want.row, want.beat, cycle, due));
          end
        end
        check_beat(want);
        if (phase == PHASE_STREAM) begin
          stream_beats++;
          if (stream_first < 0) begin
            stream_first = cycle;
          end
          stream_last = cycle;
        end
      end
      last_handshake = cycle;
    end
    if (exact_timing && expected.size() != 0 && !(rsp_valid && rsp_ready)) begin
      int     due;
      due = expected[0].write_cycle + WRITE_TO_BEAT + expected[0].beat;
      if (last_handshake + 1 > due) begin
        due = last_handshake + 1;
      end
      if (cycle >= due) begin
        fail($sformatf("row %0d beat %0d late at cycle %0d, due at %0d", expected[0].row, expected[0].beat, cycle, due));
      end
    end
    if (rsp_ready && expected.size() != 0 && !rsp_valid) begin
      waiting++;
      if (waiting > WATCHDOG) begin
        fail("no beat while one is owed and rsp_ready is high");
        waiting = 0;
      end
    end else begin
      waiting = 0;
    end
    if (rst_n && rsp_valid && !rsp_ready) begin
      stall++;
      if (stall > longest_stall) begin
        longest_stall = stall;
      end
    end else begin
      stall = 0;
    end
    if (dut.u_response.full) begin
      full_cycles++;
    end

    // ROW WRITE SEEN BY THE DUT AT THIS EDGE
    if (rst_n && s2_lookup.valid) begin
      if (s2_lookup.write) begin
        add_expected(s2_lookup);
        if (reset_before) begin
          writes_after_reset++;
        end
      end else begin
        slots++;
      end
    end
    reset_before = !rst_n;
    if (slots > ROW_QUEUE_DEPTH || slots < 0) begin
      fail($sformatf("row queue slot count %0d", slots));
    end
    cycle++;

    // PHASES
    case (phase)
      PHASE_DIRECTED: begin
        if (directed.size() == 0 && pipeline_empty()) begin
          phase = PHASE_STREAM;
        end
      end
      PHASE_STREAM: begin
        if (stream_issued == STREAM_ROWS && pipeline_empty()) begin
          if (stream_beats != stream_last - stream_first + 1) begin
            fail($sformatf("stream of %0d beats took %0d cycles", stream_beats, stream_last - stream_first + 1));
          end
          phase = PHASE_RANDOM;
          exact_timing = 1'b0;
          random_end = cycle + random_cycles;
        end
      end
      PHASE_RANDOM: begin
        if (cycle >= random_end) begin
          phase = PHASE_DRAIN;
          ready_mode = 0;
        end
      end
      default: begin
      end
    endcase

    // RESET AND SEGMENTS
    if (phase == PHASE_RANDOM && segment_left == 0) begin
      segment_left = random_range(20, 600);
      ready_mode = random_range(0, 6);
      issue_percent = (random_range(0, 2) == 0) ? 100 : random_range(5, 90);
      error_percent = random_range(0, 25);
      miss_percent = random_range(0, 25);
      garbage_percent = random_range(0, 60);
      if (chance(8)) begin
        reset_left = random_range(1, 10);
        resets++;
      end
    end
    if (segment_left > 0) begin
      segment_left--;
    end
    reset_next = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    if (reset_next && rst_n) begin
      expected.delete();
      rows_done = rows_written;
      slots = ROW_QUEUE_DEPTH;
      s1_lookup = '0;
      s2_lookup = '0;
    end

    // ISSUE
    // During reset a lookup may still enter S1 in the last reset cycle, so that its row is
    // written in the first cycle after the reset ends.
    if (slots > 0 && (!reset_next || reset_left == 0)) begin
      case (phase)
        PHASE_DIRECTED: begin
          if (directed.size() != 0 && pipeline_empty()) begin
            issue = directed.pop_front();
          end
        end
        PHASE_STREAM: begin
          if (stream_issued < STREAM_ROWS) begin
            issue = random_lookup(1'b0, 1'b1, random32() % 2 == 1, 2'(random32()), 2'(random32()), 2'(random32()));
            stream_issued++;
          end
        end
        PHASE_RANDOM: begin
          if (chance(issue_percent)) begin
            issue = random_lookup(chance(error_percent), !chance(miss_percent), random32() % 2 == 1,
                                  2'(random32()), 2'(random32()), 2'(random32()));
          end
        end
        default: begin
        end
      endcase
    end
    if (issue.valid) begin
      slots--;
    end
    s2_lookup = reset_next ? '0 : s1_lookup;
    s1_lookup = issue;

    // DRIVE
    ready = (phase == PHASE_RANDOM) ? next_ready() : 1'b1;
    rst_n <= !reset_next;
    rsp_ready <= ready;
    s1_capture <= s1_lookup.valid;
    s1_bank_data <= s1_lookup.banks;
    s1_meta_word <= s1_lookup.meta;
    if (!s1_lookup.valid && phase == PHASE_RANDOM && chance(garbage_percent)) begin
      lookup_t garbage;
      garbage = random_lookup(1'b0, 1'b0, 1'b0, 2'd0, 2'd0, 2'd0);
      s1_capture <= 1'b1;
      s1_bank_data <= garbage.banks;
      s1_meta_word <= garbage.meta;
    end
    s2_write <= s2_lookup.valid && s2_lookup.write;
    s2_error <= s2_lookup.error;
    s2_start <= s2_lookup.start;
    s2_way <= s2_lookup.way;
    s2_wide <= s2_lookup.wide;
    s2_length <= s2_lookup.length;
    s2_tag <= s2_lookup.tag;
    s2_port <= s2_lookup.port;

    // END
    if (phase == PHASE_DRAIN && pipeline_empty() && reset_left == 0 && rst_n) begin
      if (rows_done != rows_written) begin
        fail($sformatf("%0d rows written, %0d row_done pulses", rows_written, rows_done));
      end
      for (int f = 0; f < 8; f++) begin
        for (int s = 0; s < 4; s++) begin
          if (format_rows[f][s] == 0) begin
            fail($sformatf("no row of format %0d start %0d", f, s));
          end
        end
      end
      $display("rows %0d (error rows %0d), beats %0d, cycles %0d", rows_written, error_rows, beats_checked, cycle);
      $display("stream %0d beats in %0d cycles", stream_beats, stream_last - stream_first + 1);
      $display("resets %0d (row written in the first cycle after %0d), longest stall %0d, full cycles %0d",
               resets, writes_after_reset, longest_stall, full_cycles);
      if (errors != 0) begin
        $display("FAIL %0d errors", errors);
        $fatal(1, "datapath unit test failed");
      end
      $display("PASS");
      $finish;
    end
    if (cycle > 400000) begin
      $display("FAIL timeout, %0d errors", errors);
      $fatal(1, "datapath unit test timed out");
    end
  end

endmodule
