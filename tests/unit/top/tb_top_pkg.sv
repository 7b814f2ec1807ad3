// Shared knobs, memory contents and error counting for the top-level unit bench.
package tb_top_pkg;

  // SLICE MODEL KNOBS
  int unsigned stall_percent [8];          // chance that the model takes no request in a cycle
  int unsigned install_delay [8];          // largest wait before a filled row is installed
  int unsigned sweep_cycles = 64;

  // OBSERVATIONS FROM THE SLICE MODELS
  int unsigned error_count;
  int unsigned errors_shown = 20;          // +errors_shown=N prints more
  bit          checking;                   // set once the power-up reset has been applied
  int unsigned flush_seen [8];
  int unsigned fill_beats_seen [8];
  int unsigned crossing_rows [4];          // rows across a 4 KB page, by length code
  int unsigned crossing_at_126;            // three-beat rows starting two beats before a page end
  int unsigned miss_rows [4];              // rows fetched, by length code

  // CLOCK EDGES
  // clk rising edges are numbered from 0, so ctrl_clk rises at the even ones.
  localparam longint CLK_PERIOD = 1176;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Between two edges this is the earlier one.
  function automatic longint clk_edge();
    return (longint'($time) - CLK_PERIOD / 2) / CLK_PERIOD;
  endfunction

  // CLK DOMAIN RESET
  // First and last clk edge at which the clk domain's synchronous resets act, slices included. The
  // bench moves them when rst_n changes, and they start at the power-up reset.
  longint      domain_reset_from = 7;
  longint      domain_reset_to = NEVER;

  function automatic bit domain_in_reset(longint clk_edge_number);
    return clk_edge_number >= domain_reset_from && clk_edge_number <= domain_reset_to;
  endfunction

  function automatic void fail(string message);
    if (!checking) begin
      return;
    end
    error_count++;
    if (error_count <= errors_shown) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Memory contents: every 32-byte beat carries its own beat address, so a fill shows exactly
  // which beat it came from.
  function automatic logic [255:0] beat_pattern(logic [42:0] beat_addr);
    logic [255:0] pattern;
    for (int i = 0; i < 4; i++) begin
      pattern[64*i +: 64] = {5'(i), 16'h5a00 ^ 16'(i * 4099), beat_addr};
    end
    return pattern;
  endfunction

  // Beats in this region come back with SLVERR.
  function automatic logic beat_is_error(logic [42:0] beat_addr);
    return beat_addr[42:35] == 8'hee;
  endfunction

  // Reference row hash and address
  function automatic logic [31:0] row_hash(logic [31:0] key);
    logic [31:0] h;
    h = key;
    h = h ^ (h << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h;
  endfunction

  function automatic logic [42:0] row_address(logic [42:0] base, logic [1:0] length, logic [27:0] index);
    logic [42:0] stride;
    stride = (length == 2'd0) ? 43'd1 : (length == 2'd3) ? 43'd3 : 43'd2;
    return base + 43'(index) * stride;
  endfunction

endpackage
