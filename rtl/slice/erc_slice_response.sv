// Response register with a two-entry skid buffer.
module erc_slice_response
  import erc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [RSP_DATA_W-1:0] push_data,
  input  logic [LANES-1:0]      push_keep,
  input  logic [7:0]            push_tag,
  input  logic                  push_port,
  input  logic                  push_last,
  input  logic                  push_error,
  output logic                  full,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [RSP_DATA_W-1:0] rsp_data,
  output logic [LANES-1:0]      rsp_keep,
  output logic [7:0]            rsp_tag,
  output logic                  rsp_port,
  output logic                  rsp_last,
  output logic                  rsp_err
);

  localparam int ENTRY_W = RSP_DATA_W + LANES + 11;

  logic [ENTRY_W-1:0]      push_entry;
  logic [ENTRY_W-1:0]      out_entry;
  logic                    out_valid;
  logic [1:0][ENTRY_W-1:0] skid_entries;
  logic [1:0]              skid_valid;
  logic                    skid_read;
  logic                    skid_write;
  logic                    skid_occupied;
  logic                    load_out;
  logic                    out_from_push;
  logic                    out_load_data;

  assign push_entry = {push_data, push_keep, push_tag, push_port, push_last, push_error};

  // The pipeline advance sees only full, which comes from these flops and never from rsp_ready.
  // A beat is pushed only while one of the three entries is free, so it fits even without a pop.
  assign full = out_valid & skid_valid[0] & skid_valid[1];

  assign skid_occupied = skid_valid[0] | skid_valid[1];
  assign load_out = ~out_valid | rsp_ready;
  assign out_from_push = load_out & ~skid_occupied & push;
  assign out_load_data = load_out & (skid_occupied | push);

  // SKID DATA
  // A pushed beat is always written at the write pointer, whose entry is free whenever a push is
  // possible, so these flops do not depend on rsp_ready. The entry is marked valid only when the
  // output register does not take the beat directly.
  always_ff @(posedge clk) begin
    if (push) begin
      skid_entries[skid_write] <= push_entry;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (out_load_data) begin
      out_entry <= skid_occupied ? skid_entries[skid_read] : push_entry;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_occupied | push;
      end
      if (load_out && skid_occupied) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= ~skid_read;
      end
      if (push && !out_from_push) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= ~skid_write;
      end
    end
  end

  // RESPONSE PORTS
  assign rsp_valid = out_valid & rst_n;
  assign {rsp_data, rsp_keep, rsp_tag, rsp_port, rsp_last, rsp_err} = out_entry;

endmodule
