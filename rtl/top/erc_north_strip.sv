// North strip registers above one slice: both request buses, credits and status.
module erc_north_strip
  import erc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,            // synchronized
  input  logic                   scan_en,

  // ROUTER BROADCAST
  input  logic                   bus0_valid,
  input  logic [HASH_W-1:0]      bus0_hash,
  input  logic [TAG_W-1:0]       bus0_tag,
  input  logic                   bus0_error,
  input  logic                   bus0_wide,
  input  logic [1:0]             bus0_length,
  input  logic [ROW_ADDR_W-1:0]  bus0_addr,
  input  logic                   bus1_valid,
  input  logic [HASH_W-1:0]      bus1_hash,
  input  logic [TAG_W-1:0]       bus1_tag,
  input  logic                   bus1_error,
  input  logic                   bus1_wide,
  input  logic [1:0]             bus1_length,
  input  logic [ROW_ADDR_W-1:0]  bus1_addr,
  output logic                   credit0_return,
  output logic                   credit1_return,

  // CONTROL
  input  logic                   flush_start_in,
  output logic                   idle_out,
  output logic                   sweeping_out,
  output logic                   stat_hit_out,
  output logic                   stat_miss_out,

  // SLICE
  output logic                   req0_valid,
  output logic [HASH_W-1:0]      req0_hash,
  output logic [TAG_W-1:0]       req0_tag,
  output logic                   req0_error,
  output logic                   req0_wide,
  output logic [1:0]             req0_length,
  output logic [ROW_ADDR_W-1:0]  req0_addr,
  input  logic                   req0_credit,
  output logic                   req1_valid,
  output logic [HASH_W-1:0]      req1_hash,
  output logic [TAG_W-1:0]       req1_tag,
  output logic                   req1_error,
  output logic                   req1_wide,
  output logic [1:0]             req1_length,
  output logic [ROW_ADDR_W-1:0]  req1_addr,
  input  logic                   req1_credit,
  output logic                   flush_start,
  input  logic                   idle,
  input  logic                   sweeping,
  input  logic                   stat_hit,
  input  logic                   stat_miss
);

  logic request0_clk;
  logic request1_clk;

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req0_valid <= 1'b0;
      req1_valid <= 1'b0;
      credit0_return <= 1'b0;
      credit1_return <= 1'b0;
      flush_start <= 1'b0;
      idle_out <= 1'b0;
      sweeping_out <= 1'b0;
      stat_hit_out <= 1'b0;
      stat_miss_out <= 1'b0;
    end else begin
      req0_valid <= bus0_valid;
      req1_valid <= bus1_valid;
      credit0_return <= req0_credit;
      credit1_return <= req1_credit;
      flush_start <= flush_start_in;
      idle_out <= idle;
      sweeping_out <= sweeping;
      stat_hit_out <= stat_hit;
      stat_miss_out <= stat_miss;
    end
  end

  // REQUEST PAYLOADS
  // Each port's payload is clocked only in the cycles that carry a request for this slice.
  erc_clock_gate u_request0_gate (
    .clk       (clk),
    .enable    (bus0_valid),
    .scan_en   (scan_en),
    .gated_clk (request0_clk)
  );

  erc_clock_gate u_request1_gate (
    .clk       (clk),
    .enable    (bus1_valid),
    .scan_en   (scan_en),
    .gated_clk (request1_clk)
  );

  always_ff @(posedge request0_clk) begin
    req0_hash <= bus0_hash;
    req0_tag <= bus0_tag;
    req0_error <= bus0_error;
    req0_wide <= bus0_wide;
    req0_length <= bus0_length;
    req0_addr <= bus0_addr;
  end

  always_ff @(posedge request1_clk) begin
    req1_hash <= bus1_hash;
    req1_tag <= bus1_tag;
    req1_error <= bus1_error;
    req1_wide <= bus1_wide;
    req1_length <= bus1_length;
    req1_addr <= bus1_addr;
  end

endmodule
