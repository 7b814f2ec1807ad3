// Unit testbench for erc_dequant_lane against the model's vector files.
module tb_dequant_lane;

  // DUT
  logic        clk;
  logic        advance;
  logic [7:0]  value;
  logic [15:0] scale;
  logic [15:0] bias;
  logic [31:0] result;

  erc_dequant_lane dut (
    .clk(clk),
    .advance(advance),
    .value(value),
    .scale(scale),
    .bias(bias),
    .result(result)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // VECTORS
  logic [7:0]  vector_value[$];
  logic [15:0] vector_scale[$];
  logic [15:0] vector_bias[$];
  logic [31:0] vector_result[$];

  task automatic load(input string path);
    int    file;
    int    fields;
    string line;
    logic [7:0]  v;
    logic [15:0] s;
    logic [15:0] b;
    logic [31:0] r;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", v, s, b, r);
      if (fields != 4) begin
        $fatal(1, "malformed line in %s: %s", path, line);
      end
      vector_value.push_back(v);
      vector_scale.push_back(s);
      vector_bias.push_back(b);
      vector_result.push_back(r);
    end
    $fclose(file);
    if (vector_value.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // STALL PATTERN
  // The first third runs without stalls, the second stalls at random, the last in long runs.
  int stall_run;

  function automatic logic next_advance(input int index, input int total);
    if (index < total / 3) begin
      return 1'b1;
    end
    if (index < 2 * total / 3) begin
      return 1'($urandom_range(1, 0));
    end
    if (stall_run > 0) begin
      stall_run--;
      return 1'b0;
    end
    if ($urandom_range(3, 0) == 0) begin
      stall_run = $urandom_range(9, 1);
    end
    return 1'b1;
  endfunction

  // EXPECTED PIPELINE
  logic        expect_valid[3];
  logic [31:0] expect_result[3];
  int          expect_index[3];

  // RUN
  string path;
  int    seed;
  int    issued;
  int    checked;
  int    comparisons;
  int    errors;
  int    cycles;
  int    last_checked;
  int    last_failed;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load(path);
    stall_run = 0;
    issued = 0;
    checked = 0;
    comparisons = 0;
    errors = 0;
    cycles = 0;
    last_checked = -1;
    last_failed = -1;
    for (int stage = 0; stage < 3; stage++) begin
      expect_valid[stage] = 1'b0;
    end

    while (checked < vector_value.size()) begin
      // drive between edges; inputs carry junk when they are not taken
      advance = next_advance(issued, vector_value.size());
      value = 8'($urandom());
      scale = 16'($urandom());
      bias = 16'($urandom());
      if (advance && issued < vector_value.size()) begin
        value = vector_value[issued];
        scale = vector_scale[issued];
        bias = vector_bias[issued];
      end

      @(posedge clk);
      if (advance) begin
        expect_valid[2] = expect_valid[1];
        expect_result[2] = expect_result[1];
        expect_index[2] = expect_index[1];
        expect_valid[1] = expect_valid[0];
        expect_result[1] = expect_result[0];
        expect_index[1] = expect_index[0];
        expect_valid[0] = issued < vector_value.size();
        expect_result[0] = issued < vector_value.size() ? vector_result[issued] : 32'd0;
        expect_index[0] = issued;
        if (issued < vector_value.size()) begin
          issued++;
        end
      end
      cycles++;

      @(negedge clk);
      if (expect_valid[2]) begin
        comparisons++;
        if (expect_index[2] != last_checked) begin
          checked++;
          last_checked = expect_index[2];
        end
        if (result !== expect_result[2] && expect_index[2] != last_failed) begin
          errors++;
          last_failed = expect_index[2];
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: value %h scale %h bias %h result %h expected %h",
                     expect_index[2], vector_value[expect_index[2]], vector_scale[expect_index[2]],
                     vector_bias[expect_index[2]], result, expect_result[2]);
          end
        end
      end
      if (cycles > 20 * vector_value.size() + 100) begin
        $fatal(1, "bench did not finish");
      end
    end

    $display("%s: %0d vectors, %0d comparisons in %0d cycles", path, checked, comparisons, cycles);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end
    $finish;
  end

endmodule
