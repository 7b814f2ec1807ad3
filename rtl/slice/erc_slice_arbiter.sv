// S0 arbiter: picks the sweep, an install or one lookup and drives the SRAM address and enables.
module erc_slice_arbiter
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SWEEP
  input  logic                  sweeping,
  input  logic [SET_W-1:0]      sweep_set,

  // INSTALL
  input  logic                  install_ready,
  input  logic [SET_W-1:0]      install_head_set,
  input  logic                  install_busy,
  input  logic                  install_write,
  input  logic [SET_W-1:0]      install_set,
  input  logic [3:0]            install_bank_write,
  output logic                  install_grant,

  // WAITER REPLAY
  input  logic                  replay_valid,
  input  logic [HASH_W-1:0]     replay_hash,
  input  logic [TAG_W-1:0]      replay_tag,
  input  logic                  replay_port,
  input  logic                  replay_error,
  input  logic                  replay_wide,
  input  logic [1:0]            replay_length,
  input  logic [ROW_ADDR_W-1:0] replay_addr,
  output logic                  replay_grant,

  // PARKED LOOKUP
  input  logic                  parked_released,
  input  logic [HASH_W-1:0]     parked_hash,
  input  logic [TAG_W-1:0]      parked_tag,
  input  logic                  parked_port,
  input  logic                  parked_wide,
  input  logic [1:0]            parked_length,
  input  logic [ROW_ADDR_W-1:0] parked_addr,
  input  logic [2:0]            park_count,
  input  logic                  s1_parkable,
  output logic                  parked_grant,

  // PORT 0
  input  logic                  port0_valid,
  input  logic [HASH_W-1:0]     port0_hash,
  input  logic [TAG_W-1:0]      port0_tag,
  input  logic                  port0_error,
  input  logic                  port0_wide,
  input  logic [1:0]            port0_length,
  input  logic [ROW_ADDR_W-1:0] port0_addr,
  output logic                  port0_grant,

  // PORT 1
  input  logic                  port1_valid,
  input  logic [HASH_W-1:0]     port1_hash,
  input  logic [TAG_W-1:0]      port1_tag,
  input  logic                  port1_error,
  input  logic                  port1_wide,
  input  logic [1:0]            port1_length,
  input  logic [ROW_ADDR_W-1:0] port1_addr,
  output logic                  port1_grant,

  // ROW QUEUE SLOTS
  input  logic                  s2_release,
  input  logic                  row_done,

  // ISSUED LOOKUP
  output logic                  issue,
  output logic                  issue_replay,
  output logic [HASH_W-1:0]     issue_hash,
  output logic [TAG_W-1:0]      issue_tag,
  output logic                  issue_port,
  output logic                  issue_error,
  output logic                  issue_wide,
  output logic [1:0]            issue_length,
  output logic [ROW_ADDR_W-1:0] issue_addr,

  // SRAM CONTROL
  output logic [SET_W-1:0]      sram_address,
  output logic                  tag_enable,
  output logic                  tag_write,
  output logic                  meta_enable,
  output logic                  meta_write,
  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write
);

  logic [2:0] row_slots;                        // free row queue slots not reserved
  logic       port1_first;                      // round robin between the ports
  logic       open;
  logic       lookup_open;
  logic       park_room;
  logic       port_open;
  logic       sweep_write;
  logic       lookup_read;

  // GRANTS
  // Priority: sweep, install, waiter replay, released parked lookup, ports. An install holds S0
  // for its read, the cycle its S1 computes the new words, and its write.
  assign open = ~sweeping & ~install_busy;
  assign install_grant = open & install_ready;
  assign lookup_open = open & ~install_ready & (row_slots != '0);

  assign replay_grant = lookup_open & replay_valid;
  assign parked_grant = lookup_open & ~replay_valid & parked_released;

  // A new lookup needs a parking slot for itself and for the lookup in S1. A released lookup
  // brings back its own slot, and a waiter replay always hits.
  assign park_room = ({1'b0, park_count} + 4'(s1_parkable)) < 4'(PARK_DEPTH);
  assign port_open = lookup_open & ~replay_valid & ~parked_released & park_room;
  assign port0_grant = port_open & port0_valid & (~port1_valid | ~port1_first);
  assign port1_grant = port_open & port1_valid & (~port0_valid | port1_first);

  assign issue = replay_grant | parked_grant | port0_grant | port1_grant;
  assign issue_replay = replay_grant;

  // ISSUED LOOKUP
  always_comb begin
    if (replay_valid) begin
      issue_hash = replay_hash;
      issue_tag = replay_tag;
      issue_port = replay_port;
      issue_error = replay_error;
      issue_wide = replay_wide;
      issue_length = replay_length;
      issue_addr = replay_addr;
    end else if (parked_released) begin
      issue_hash = parked_hash;
      issue_tag = parked_tag;
      issue_port = parked_port;
      issue_error = 1'b0;
      issue_wide = parked_wide;
      issue_length = parked_length;
      issue_addr = parked_addr;
    end else if (port0_valid && (!port1_valid || !port1_first)) begin
      issue_hash = port0_hash;
      issue_tag = port0_tag;
      issue_port = 1'b0;
      issue_error = port0_error;
      issue_wide = port0_wide;
      issue_length = port0_length;
      issue_addr = port0_addr;
    end else begin
      issue_hash = port1_hash;
      issue_tag = port1_tag;
      issue_port = 1'b1;
      issue_error = port1_error;
      issue_wide = port1_wide;
      issue_length = port1_length;
      issue_addr = port1_addr;
    end
  end

  // SRAM CONTROL
  // Error lookups read nothing.
  assign sweep_write = sweeping & rst_n;
  assign lookup_read = issue & ~issue_error;

  always_comb begin
    if (sweeping) begin
      sram_address = sweep_set;
    end else if (install_write) begin
      sram_address = install_set;
    end else if (install_ready) begin
      sram_address = install_head_set;
    end else begin
      sram_address = issue_hash[SET_W-1:0];
    end
  end

  assign tag_enable = sweep_write | install_grant | install_write | lookup_read;
  assign tag_write = sweep_write | install_write;
  assign meta_enable = install_grant | install_write | lookup_read;
  assign meta_write = install_write;
  assign bank_write = {4{install_write}} & install_bank_write;
  assign bank_enable = {4{lookup_read}} | bank_write;

  // ROW QUEUE SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_slots <= 3'(ROW_QUEUE_DEPTH);
      port1_first <= 1'b0;
    end else begin
      row_slots <= row_slots - 3'(issue) + 3'(s2_release) + 3'(row_done);
      if (port0_grant) begin
        port1_first <= 1'b1;
      end else if (port1_grant) begin
        port1_first <= 1'b0;
      end
    end
  end

endmodule
