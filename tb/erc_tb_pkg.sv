// Reference functions, memory image and fetch log of the top-level testbench.
package erc_tb_pkg;

  // DESCRIPTORS
  typedef struct packed {
    logic        enable;
    logic        wide;
    logic [1:0]  length;
    logic [47:0] base;
  } descriptor_t;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // FAILURE COUNT
  int failures = 0;
  longint fail_cycle = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", fail_cycle, message);
    end
    if (failures == 20) begin
      $display("BENCH FAIL: stopping after 20 failures");
      $finish;
    end
  endfunction

  // HASH AND ROW LAYOUT
  function automatic logic [31:0] row_hash(input logic [31:0] key);
    logic [31:0] h;
    h = key;
    h = h ^ (h << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h;
  endfunction

  function automatic int key_slice(input logic [31:0] key);
    logic [31:0] h;
    h = row_hash(key);
    return int'(h[2:0]);
  endfunction

  function automatic int key_set(input logic [31:0] key);
    logic [31:0] h;
    h = row_hash(key);
    return int'(h[10:3]);
  endfunction

  function automatic int row_beats(input logic [1:0] length);
    if (length == 2'd0) begin
      return 1;
    end
    if (length == 2'd3) begin
      return 3;
    end
    return 2;
  endfunction

  function automatic int value_bytes(input logic [1:0] length);
    return 16 * (int'(length) + 1);
  endfunction

  function automatic int element_count(input logic wide, input logic [1:0] length);
    return wide ? value_bytes(length) : 2 * value_bytes(length);
  endfunction

  function automatic logic [47:0] row_address(input descriptor_t descriptor, input logic [31:0] key);
    logic [47:0] stride;
    logic [47:0] index;
    stride = 48'(row_beats(descriptor.length) * 32);
    index = {20'b0, key[27:0]};
    return {descriptor.base[47:5], 5'b0} + index * stride;
  endfunction

  // MEMORY IMAGE
  // Every byte is a hash of its address, so any row can be recomputed without storage.
  logic [7:0] memory_patch [logic [47:0]];

  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [7:0] memory_byte(input logic [47:0] address);
    logic [63:0] word;
    logic [7:0] value;
    if (memory_patch.num() != 0) begin
      if (memory_patch.exists(address)) begin
        return memory_patch[address];
      end
    end
    word = mix64({16'h0, address[47:3], 3'b000});
    value = word[8 * address[2:0] +: 8];
    // Region 1 keeps the high byte of every halfword near the BF16 exponent of 1.0,
    // so scales and biases there are ordinary numbers and results rarely saturate.
    if (address[47:44] == 4'h1 && address[0]) begin
      value = {value[7], 7'h3C + 7'(value[6:0] % 7)};
    end
    return value;
  endfunction

  // DEQUANTIZE
  // Exact value times scale plus bias, rounded once to FP32 with the flushes and specials of the
  // format. An operand more than 42 binary places below the other is replaced by a sticky unit,
  // which rounds identically and keeps the sum within 64 bits.
  function automatic logic [31:0] round_to_fp32(input logic sign, input logic [63:0] magnitude,
                                                 input int exponent);
    int msb;
    int shift;
    int result_exponent;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    msb = 0;
    for (int i = 0; i < 64; i++) begin
      if (magnitude[i]) begin
        msb = i;
      end
    end
    result_exponent = msb + exponent;
    if (msb > 23) begin
      shift = msb - 23;
      quotient = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 64'd1;
      end
      if (quotient[24]) begin
        quotient = quotient >> 1;
        result_exponent++;
      end
    end else begin
      quotient = magnitude << (23 - msb);
    end
    if (result_exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (result_exponent < -126) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(result_exponent + 127), quotient[22:0]};
  endfunction

  function automatic logic [31:0] dequantize(input logic [7:0] value, input logic [15:0] scale,
                                             input logic [15:0] bias);
    logic scale_sign;
    logic bias_sign;
    logic scale_nan;
    logic bias_nan;
    logic scale_infinite;
    logic bias_infinite;
    logic scale_zero;
    logic bias_zero;
    logic [63:0] product_mantissa;
    logic [63:0] bias_mantissa;
    int product_exponent;
    int bias_exponent;
    logic [63:0] major;
    logic [63:0] minor;
    logic major_sign;
    logic minor_sign;
    int major_exponent;
    int minor_exponent;
    logic [63:0] sum;
    logic sum_sign;

    scale_sign = scale[15];
    bias_sign = bias[15];
    scale_nan = scale[14:7] == 8'hFF && scale[6:0] != 7'd0;
    bias_nan = bias[14:7] == 8'hFF && bias[6:0] != 7'd0;
    scale_infinite = scale[14:7] == 8'hFF && scale[6:0] == 7'd0;
    bias_infinite = bias[14:7] == 8'hFF && bias[6:0] == 7'd0;
    scale_zero = scale[14:7] == 8'h00;
    bias_zero = bias[14:7] == 8'h00;

    // specials
    if (scale_nan || bias_nan) begin
      return CANONICAL_NAN;
    end
    if (scale_infinite) begin
      if (value == 8'd0) begin
        return CANONICAL_NAN;
      end
      if (bias_infinite && bias_sign != scale_sign) begin
        return CANONICAL_NAN;
      end
      return {scale_sign, 8'hFF, 23'd0};
    end
    if (bias_infinite) begin
      return {bias_sign, 8'hFF, 23'd0};
    end

    // zeros
    if (scale_zero || value == 8'd0) begin
      if (bias_zero) begin
        return {scale_sign & bias_sign, 31'd0};
      end
      return {bias, 16'h0000};
    end

    product_mantissa = 64'(value) * 64'({1'b1, scale[6:0]});
    product_exponent = int'(scale[14:7]) - 134;
    if (bias_zero) begin
      return round_to_fp32(scale_sign, product_mantissa, product_exponent);
    end
    bias_mantissa = 64'({1'b1, bias[6:0]});
    bias_exponent = int'(bias[14:7]) - 134;

    // align
    if (product_exponent >= bias_exponent) begin
      major = product_mantissa;
      major_sign = scale_sign;
      major_exponent = product_exponent;
      minor = bias_mantissa;
      minor_sign = bias_sign;
      minor_exponent = bias_exponent;
    end else begin
      major = bias_mantissa;
      major_sign = bias_sign;
      major_exponent = bias_exponent;
      minor = product_mantissa;
      minor_sign = scale_sign;
      minor_exponent = product_exponent;
    end
    if (major_exponent - minor_exponent > 42) begin
      minor = 64'd1;
      minor_exponent = major_exponent - 42;
    end
    major = major << (major_exponent - minor_exponent);

    // add
    if (major_sign == minor_sign) begin
      sum = major + minor;
      sum_sign = major_sign;
    end else if (major >= minor) begin
      sum = major - minor;
      sum_sign = major_sign;
    end else begin
      sum = minor - major;
      sum_sign = minor_sign;
    end
    if (sum == 64'd0) begin
      return 32'h0000_0000;
    end
    return round_to_fp32(sum_sign, sum, minor_exponent);
  endfunction

  // EXPECTED ROW
  function automatic void expected_row(input descriptor_t descriptor, input logic [31:0] key,
                                       output logic [31:0] elements [128], output int count);
    logic [47:0] address;
    int bytes;
    logic [15:0] scale;
    logic [15:0] bias;
    logic [7:0] row_byte;
    logic [7:0] value;
    address = row_address(descriptor, key);
    bytes = value_bytes(descriptor.length);
    count = element_count(descriptor.wide, descriptor.length);
    scale = {memory_byte(address + 48'(bytes + 1)), memory_byte(address + 48'(bytes))};
    bias = {memory_byte(address + 48'(bytes + 3)), memory_byte(address + 48'(bytes + 2))};
    for (int i = 0; i < 128; i++) begin
      elements[i] = 32'd0;
    end
    for (int i = 0; i < count; i++) begin
      if (descriptor.wide) begin
        value = memory_byte(address + 48'(i));
      end else begin
        row_byte = memory_byte(address + 48'(i / 2));
        value = (i % 2 == 1) ? {4'd0, row_byte[7:4]} : {4'd0, row_byte[3:0]};
      end
      elements[i] = dequantize(value, scale, bias);
    end
  endfunction

  // FETCH LOG
  // Kept by the memory subordinate and read by the scoreboard to decide which lookups may end in
  // an error beat and which fetches must have produced one.
  typedef struct {
    logic [47:0] address;
    int          beats;
    int          id;
    longint      accept_cycle;
    int          delivered;
    longint      finish_cycle;            // cycle of the last beat's handshake, -1 until then
    bit          error;
    bit          error_answered;
  } burst_t;

  burst_t burst_log [$];
  int burst_by_id [8][$];

endpackage
