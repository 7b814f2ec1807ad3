// Lookup router: row hash, table descriptor, row address and slice credits.
module erc_router
  import erc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,            // synchronized

  input  logic                       lookup_valid,
  input  logic [KEY_W-1:0]           lookup_key,
  input  logic [TAG_W-1:0]           lookup_tag,
  input  logic [15:0]                lookup_table,     // one-hot table ID
  output logic                       lookup_take,

  input  logic [15:0]                desc_enable,
  input  logic [15:0]                desc_wide,
  input  logic [31:0]                desc_length,
  input  logic [16*ROW_ADDR_W-1:0]   desc_base,
  input  logic [15:0]                desc_stride_one,
  input  logic [15:0]                desc_stride_two,

  input  logic [SLICES-1:0]          credit_return,

  output logic [SLICES-1:0]          out_valid,        // one-hot target slice
  output logic [HASH_W-1:0]          out_hash,
  output logic [TAG_W-1:0]           out_tag,
  output logic                       out_error,
  output logic                       out_wide,
  output logic [1:0]                 out_length,
  output logic [ROW_ADDR_W-1:0]      out_addr,
  output logic                       drained
);

  localparam int INDEX_W = 28;
  localparam int CREDIT_W = $clog2(REQ_QUEUE_DEPTH + 1);

  logic [KEY_W-1:0]                  hash_shift13;
  logic [KEY_W-1:0]                  hash_shift17;
  logic [KEY_W-1:0]                  hash;
  logic [2:0]                        slice;
  logic [1:0]                        length;
  logic                              enabled;
  logic                              wide;
  logic [INDEX_W-1:0]                index;
  logic                              stride_one;
  logic                              stride_two;
  logic [INDEX_W-1:0]                index_once;
  logic [INDEX_W:0]                  index_twice;
  logic [ROW_ADDR_W-1:0]             base;
  logic [ROW_ADDR_W-1:0]             row_addr;
  logic [INDEX_W+2:0]                low_sum;            // carry into bit 30 is 0 or 1
  logic [ROW_ADDR_W-INDEX_W-3:0]     high_base;
  logic [ROW_ADDR_W-INDEX_W-3:0]     high_base_plus_one;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits;
  logic [SLICES-1:0]                 credit_available;
  logic [SLICES-1:0]                 credits_home;
  logic [SLICES-1:0]                 send_slice;

  // ROW HASH
  // One xorshift32 step: a bijection, so the way tag plus set plus slice is the whole key.
  assign hash_shift13 = lookup_key ^ (lookup_key << 13);
  assign hash_shift17 = hash_shift13 ^ (hash_shift13 >> 17);
  assign hash = hash_shift17 ^ (hash_shift17 << 5);
  assign slice = hash[2:0];

  // CREDIT CHECK
  assign lookup_take = lookup_valid & credit_available[slice];

  always_comb begin
    send_slice = '0;
    send_slice[slice] = lookup_take;
  end

  // DESCRIPTOR READ
  // An AND-OR mux on the one-hot table select.
  always_comb begin
    base = '0;
    length = '0;
    stride_one = 1'b0;
    stride_two = 1'b0;
    enabled = 1'b0;
    wide = 1'b0;
    for (int t = 0; t < 16; t++) begin
      base = base | ({ROW_ADDR_W{lookup_table[t]}} & desc_base[t*ROW_ADDR_W +: ROW_ADDR_W]);
      length = length | ({2{lookup_table[t]}} & desc_length[2*t +: 2]);
      stride_one = stride_one | (lookup_table[t] & desc_stride_one[t]);
      stride_two = stride_two | (lookup_table[t] & desc_stride_two[t]);
      enabled = enabled | (lookup_table[t] & desc_enable[t]);
      wide = wide | (lookup_table[t] & desc_wide[t]);
    end
  end

  // ROW ADDRESS
  // Base plus index plus twice the index, each index term enabled by the stride: one carry-save
  // level, then a 31-bit carry chain. The upper base bits only take that chain's carry, so their
  // increment is formed in parallel and selected at the end.
  assign index = lookup_key[INDEX_W-1:0];
  assign index_once = stride_one ? index : '0;
  assign index_twice = stride_two ? {index, 1'b0} : '0;
  assign low_sum = {1'b0, base[INDEX_W+1:0]} + (INDEX_W+3)'(index_once) + (INDEX_W+3)'(index_twice);
  assign high_base = base[ROW_ADDR_W-1:INDEX_W+2];
  assign high_base_plus_one = high_base + 1'b1;
  assign row_addr[INDEX_W+1:0] = low_sum[INDEX_W+1:0];
  assign row_addr[ROW_ADDR_W-1:INDEX_W+2] = low_sum[INDEX_W+2] ? high_base_plus_one : high_base;

  // ROUTER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= send_slice;
    end
  end

  // Loaded every cycle: the payload only changes with the input stage's head, and out_valid
  // marks the cycles that carry a lookup.
  always_ff @(posedge clk) begin
    out_hash <= hash[31:3];
    out_tag <= lookup_tag;
    out_error <= !enabled;
    out_wide <= wide;
    out_length <= length;
    out_addr <= row_addr;
  end

  // SLICE CREDITS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credits[s] <= CREDIT_W'(REQ_QUEUE_DEPTH);
        credit_available[s] <= 1'b1;
      end else begin
        case ({credit_return[s], send_slice[s]})
          2'b10: begin
            credits[s] <= credits[s] + 1'b1;
            credit_available[s] <= 1'b1;
          end
          2'b01: begin
            credits[s] <= credits[s] - 1'b1;
            credit_available[s] <= (credits[s] != CREDIT_W'(1));
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credits_home[s] = (credits[s] == CREDIT_W'(REQ_QUEUE_DEPTH));
    end
  end

  assign drained = (out_valid == '0) & (&credits_home);

endmodule
