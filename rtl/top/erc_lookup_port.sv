// Lookup port input stage: table decode and a two-entry skid with a registered ready.
module erc_lookup_port
  import erc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,            // synchronized
  input  logic              scan_en,
  input  logic              open,             // CTRL.enable and no flush

  input  logic              lk_valid,
  output logic              lk_ready,
  input  logic [KEY_W-1:0]  lk_key,
  input  logic [TAG_W-1:0]  lk_tag,

  output logic              lookup_valid,
  output logic [KEY_W-1:0]  lookup_key,
  output logic [TAG_W-1:0]  lookup_tag,
  output logic [15:0]       lookup_table,     // one-hot table ID
  input  logic              lookup_take,
  output logic              empty
);

  logic [15:0] table_select;

  // The table ID is decoded on the way in, so the router's descriptor mux gets one-hot selects
  // straight from flops instead of four bits fanned out to every descriptor.
  always_comb begin
    table_select = '0;
    table_select[lk_key[31:28]] = 1'b1;
  end

  erc_skid_buffer #(
    .WIDTH (16 + TAG_W + KEY_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .open      (open),
    .in_valid  (lk_valid),
    .in_ready  (lk_ready),
    .in_data   ({table_select, lk_tag, lk_key}),
    .out_valid (lookup_valid),
    .out_data  ({lookup_table, lookup_tag, lookup_key}),
    .out_take  (lookup_take),
    .empty     (empty)
  );

endmodule
