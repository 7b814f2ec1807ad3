// S1 lookup stage: tag compare, merge-or-allocate decision and the S2 row write.
module erc_slice_lookup
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // S0 ISSUE
  input  logic                  issue,
  input  logic                  issue_replay,
  input  logic [HASH_W-1:0]     issue_hash,
  input  logic [TAG_W-1:0]      issue_tag,
  input  logic                  issue_port,
  input  logic                  issue_error,
  input  logic                  issue_wide,
  input  logic [1:0]            issue_length,
  input  logic [ROW_ADDR_W-1:0] issue_addr,

  // S1 LOOKUP
  output logic                  s1_valid,
  output logic                  s1_parkable,
  output logic                  s1_capture,
  output logic [HASH_W-1:0]     s1_hash,
  output logic [TAG_W-1:0]      s1_tag,
  output logic                  s1_port,
  output logic                  s1_wide,
  output logic [1:0]            s1_length,
  output logic [ROW_ADDR_W-1:0] s1_addr,

  // DECISION
  input  logic [127:0]          tag_word,
  input  logic                  can_merge,
  input  logic                  set_busy,
  input  logic                  free_available,
  output logic                  merge,
  output logic                  allocate,
  output logic                  park,

  // S2 ROW WRITE
  output logic                  s2_write,
  output logic                  s2_error,
  output logic [1:0]            s2_start,
  output logic [1:0]            s2_way,
  output logic                  s2_wide,
  output logic [1:0]            s2_length,
  output logic [TAG_W-1:0]      s2_tag,
  output logic                  s2_port,
  output logic                  s2_release,     // the lookup's row queue slot is unused

  // COUNTERS
  output logic                  stat_hit,
  output logic                  stat_miss
);

  logic       s1_replay;
  logic       s1_error;
  logic [3:0] way_match;
  logic       hit;
  logic [1:0] hit_way;
  logic [1:0] hit_start;
  logic       lookup;
  logic       miss;
  logic       row_write;

  // S1 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_capture <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_capture <= issue & ~issue_error;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_replay <= issue_replay;
      s1_error <= issue_error;
      s1_hash <= issue_hash;
      s1_tag <= issue_tag;
      s1_port <= issue_port;
      s1_wide <= issue_wide;
      s1_length <= issue_length;
      s1_addr <= issue_addr;
    end
  end

  // Waiter replays always hit: their entry holds the set's only busy slot until the last waiter
  // is issued, so no install can evict the row first. They need no parking room.
  assign s1_parkable = s1_valid & ~s1_replay;

  // TAG COMPARE
  always_comb begin
    hit_way = '0;
    hit_start = '0;
    for (int w = 0; w < 4; w++) begin
      way_match[w] = tag_word[32*w] & (tag_word[32*w+1 +: WAY_TAG_W] == s1_hash[HASH_W-1:SET_W]);
      if (way_match[w]) begin
        hit_way = 2'(w);
        hit_start = tag_word[32*w+22 +: 2];
      end
    end
  end

  assign hit = |way_match;

  // DECISION
  // The table inputs come from registers, so only the tag compare lies in front of these gates.
  assign lookup = s1_valid & ~s1_error;
  assign miss = lookup & ~hit;
  assign merge = miss & can_merge;
  assign allocate = miss & ~set_busy & free_available;
  assign park = miss & ~can_merge & (set_busy | ~free_available);
  assign row_write = s1_valid & (s1_error | hit);

  // REPLAY CHECK
  // A waiter replay that misses would be answered as a new lookup, which the miss-merge rules
  // never allow to happen. The check waits for the first reset, because the synchronized reset
  // and the pipeline hold power-up values for the synchronizer's first two cycles.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && s1_valid && s1_replay && !s1_error) begin
      assert (hit) else $error("waiter replay missed in set %0h", s1_hash[SET_W-1:0]);
    end
  end
`endif

  // S2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write <= 1'b0;
      s2_release <= 1'b0;
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      s2_write <= row_write;
      s2_release <= s1_valid & ~row_write;
      stat_hit <= lookup & ~s1_replay & hit;
      stat_miss <= ~s1_replay & (merge | allocate);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_error <= s1_error;
      s2_start <= hit_start;
      s2_way <= hit_way;
      s2_wide <= s1_wide;
      s2_length <= s1_length;
      s2_tag <= s1_tag;
      s2_port <= s1_port;
    end
  end

endmodule
