// One dequantize lane: value times BF16 scale plus BF16 bias, rounded once to FP32.
module erc_dequant_lane (
  input  logic        clk,
  input  logic        advance,
  input  logic [7:0]  value,
  input  logic [15:0] scale,
  input  logic [15:0] bias,
  output logic [31:0] result
);

  // OPERAND DECODE
  logic       scale_sign;
  logic [7:0] scale_exponent;
  logic       scale_zero;
  logic       scale_special;
  logic       scale_nan;
  logic       scale_infinite;
  logic [7:0] scale_significand;
  logic       bias_sign;
  logic [7:0] bias_exponent;
  logic       bias_zero;
  logic       bias_special;
  logic       bias_nan;
  logic       bias_infinite;
  logic [7:0] bias_significand;
  logic       value_zero;

  assign scale_sign = scale[15];
  assign scale_exponent = scale[14:7];
  assign scale_zero = scale_exponent == 8'd0;
  assign scale_special = scale_exponent == 8'hFF;
  assign scale_nan = scale_special && scale[6:0] != 7'd0;
  assign scale_infinite = scale_special && scale[6:0] == 7'd0;
  assign scale_significand = scale_zero ? 8'd0 : {1'b1, scale[6:0]};

  assign bias_sign = bias[15];
  assign bias_exponent = bias[14:7];
  assign bias_zero = bias_exponent == 8'd0;
  assign bias_special = bias_exponent == 8'hFF;
  assign bias_nan = bias_special && bias[6:0] != 7'd0;
  assign bias_infinite = bias_special && bias[6:0] == 7'd0;
  assign bias_significand = bias_zero ? 8'd0 : {1'b1, bias[6:0]};

  assign value_zero = value == 8'd0;

  // D1: PRODUCT
  // The product is normalized to a top bit at 15 or 14, so the adder window stays at 29 bits.
  // The leading zero count of the value runs beside the multiplier and shifts its output.
  logic [2:0]  value_shift;
  logic [15:0] product_raw;
  logic [15:0] product;

  always_comb begin
    casez (value)
      8'b1???????: value_shift = 3'd0;
      8'b01??????: value_shift = 3'd1;
      8'b001?????: value_shift = 3'd2;
      8'b0001????: value_shift = 3'd3;
      8'b00001???: value_shift = 3'd4;
      8'b000001??: value_shift = 3'd5;
      8'b0000001?: value_shift = 3'd6;
      default:     value_shift = 3'd7;
    endcase
  end

  assign product_raw = value * scale_significand;
  assign product = product_raw << value_shift;

  // D1: ALIGNMENT CONTROL
  // Tops are the biased exponents of bit 15 of each 16-bit significand.
  logic       product_zero;
  logic [9:0] product_top;
  logic [9:0] top_difference;
  logic [8:0] shift_wide;
  logic       anchor_is_bias;
  logic [4:0] shift;
  logic [8:0] anchor_top;
  logic       subtract;
  logic       near;
  logic       reverse_possible;

  assign product_zero = value_zero || scale_zero;
  assign product_top = {2'b00, scale_exponent} + 10'd8 - {7'd0, value_shift};
  assign top_difference = product_top - {2'b00, bias_exponent};
  assign anchor_is_bias = !bias_zero && (product_zero || top_difference[9]);
  assign shift_wide = anchor_is_bias ? 9'd0 - top_difference[8:0] : top_difference[8:0];
  assign shift = shift_wide[8:5] != 4'd0 ? 5'd31 : shift_wide[4:0];
  assign anchor_top = anchor_is_bias ? {1'b0, bias_exponent} : product_top[8:0];

  // A subtraction with the product top at most 2 above or 1 below the bias top is exact and
  // may cancel many bits (near path). Every other sum has its top bit at window bit 25 to 28
  // (far path).
  assign subtract = scale_sign != bias_sign;
  assign near = subtract && (top_difference <= 10'd2 || top_difference == 10'h3FF);
  assign reverse_possible = subtract && !anchor_is_bias && top_difference <= 10'd1;

  // D1: SPECIALS
  logic nan;
  logic infinite;
  logic infinite_sign;

  assign nan = scale_nan || bias_nan || (scale_infinite && value_zero) || (scale_infinite && bias_infinite && subtract);
  assign infinite = scale_infinite || bias_infinite;
  assign infinite_sign = scale_infinite ? scale_sign : bias_sign;

  // D1 REGISTER
  logic [15:0] d1_product;
  logic [7:0]  d1_bias_significand;
  logic        d1_anchor_is_bias;
  logic [4:0]  d1_shift;
  logic [8:0]  d1_anchor_top;
  logic        d1_subtract;
  logic        d1_near;
  logic        d1_reverse_possible;
  logic        d1_anchor_sign;
  logic        d1_negative_zero;       // both signs set, the sign of an all-zero sum
  logic        d1_nan;
  logic        d1_infinite;
  logic        d1_infinite_sign;

  always_ff @(posedge clk) begin
    if (advance) begin
      d1_product <= product;
      d1_bias_significand <= bias_significand;
      d1_anchor_is_bias <= anchor_is_bias;
      d1_shift <= shift;
      d1_anchor_top <= anchor_top;
      d1_subtract <= subtract;
      d1_near <= near;
      d1_reverse_possible <= reverse_possible;
      d1_anchor_sign <= anchor_is_bias ? bias_sign : scale_sign;
      d1_negative_zero <= scale_sign && bias_sign;
      d1_nan <= nan;
      d1_infinite <= infinite;
      d1_infinite_sign <= infinite_sign;
    end
  end

  // D2: ALIGN
  // Bits shifted below the window are ORed into its bit 0. Whenever that happens the sum has
  // its top bit at 25 or above, so the jammed bit stays below the round position.
  logic [15:0] anchor_significand;
  logic [15:0] other_significand;
  logic [27:0] aligned;
  logic [15:0] lost;
  logic        sticky;
  logic [27:0] anchor_window;
  logic [27:0] other_window;

  assign anchor_significand = d1_anchor_is_bias ? {d1_bias_significand, 8'd0} : d1_product;
  assign other_significand = d1_anchor_is_bias ? d1_product : {d1_bias_significand, 8'd0};
  assign aligned = {other_significand, 12'd0} >> d1_shift;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lost[j] = other_significand[j] && ({1'b0, d1_shift} > 6'(j + 12));
    end
  end

  assign sticky = |lost;
  assign anchor_window = {anchor_significand, 12'd0};
  assign other_window = {aligned[27:1], aligned[0] | sticky};

  // D2: ADD
  // The difference can only go negative for a product anchor with a shift of 0 or 1. Then
  // nothing was jammed and the other operand is the bias shifted by at most one, so its sign
  // and magnitude come from a 16-bit compare and subtract on the register outputs.
  logic [27:0] addend;
  logic [28:0] sum;
  logic [15:0] bias_near;
  logic        sum_negative;
  logic [15:0] reverse;
  logic [28:0] magnitude;

  assign addend = d1_subtract ? ~other_window : other_window;
  assign sum = {1'b0, anchor_window} + {d1_subtract, addend} + {28'd0, d1_subtract};
  assign bias_near = d1_shift[0] ? {1'b0, d1_bias_significand, 7'd0} : {d1_bias_significand, 8'd0};
  assign sum_negative = d1_reverse_possible && d1_product < bias_near;
  assign reverse = bias_near - d1_product;
  assign magnitude = sum_negative ? {1'b0, reverse, 12'd0} : sum;

  // D2 REGISTER
  logic [28:0] d2_magnitude;
  logic        d2_sign;
  logic        d2_near;
  logic [8:0]  d2_anchor_top;
  logic        d2_negative_zero;
  logic        d2_nan;
  logic        d2_infinite;
  logic        d2_infinite_sign;

  always_ff @(posedge clk) begin
    if (advance) begin
      d2_magnitude <= magnitude;
      d2_sign <= d1_anchor_sign ^ sum_negative;
      d2_near <= d1_near;
      d2_anchor_top <= d1_anchor_top;
      d2_negative_zero <= d1_negative_zero;
      d2_nan <= d1_nan;
      d2_infinite <= d1_infinite;
      d2_infinite_sign <= d1_infinite_sign;
    end
  end

  // D3: FAR PATH
  // Window bit 27 carries the biased exponent d2_anchor_top.
  logic [1:0]  far_position;           // top bit at 25 + far_position
  logic [22:0] far_fraction;
  logic        far_guard;
  logic        far_sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic [10:0] far_exponent;
  logic [10:0] far_exponent_next;

  always_comb begin
    if (d2_magnitude[28]) begin
      far_position = 2'd3;
      far_fraction = d2_magnitude[27:5];
      far_guard = d2_magnitude[4];
      far_sticky = d2_magnitude[3:0] != 4'd0;
    end else if (d2_magnitude[27]) begin
      far_position = 2'd2;
      far_fraction = d2_magnitude[26:4];
      far_guard = d2_magnitude[3];
      far_sticky = d2_magnitude[2:0] != 3'd0;
    end else if (d2_magnitude[26]) begin
      far_position = 2'd1;
      far_fraction = d2_magnitude[25:3];
      far_guard = d2_magnitude[2];
      far_sticky = d2_magnitude[1:0] != 2'd0;
    end else begin
      far_position = 2'd0;
      far_fraction = d2_magnitude[24:2];
      far_guard = d2_magnitude[1];
      far_sticky = d2_magnitude[0];
    end
  end

  assign round_up = far_guard && (far_fraction[0] || far_sticky);
  assign rounded = {1'b0, far_fraction} + {23'd0, round_up};
  assign carry = rounded[23];
  assign far_exponent = {2'b00, d2_anchor_top} + {9'd0, far_position} - 11'd2;
  assign far_exponent_next = {2'b00, d2_anchor_top} + {9'd0, far_position} - 11'd1;

  // D3: NEAR PATH
  // An exact result within window bits 27 to 10, normalized without rounding. Zero flags of
  // aligned groups are formed in parallel and each shift decision selects among them.
  logic [31:0] near0;
  logic [3:0]  zero8;
  logic [7:0]  zero4;
  logic [15:0] zero2;
  logic        shift16;
  logic        shift8;
  logic        shift4;
  logic        shift2;
  logic        shift1;
  logic [17:0] near_field;
  logic [16:0] near1;                  // hidden bit dropped from here on
  logic [16:0] near2;
  logic [16:0] near3;
  logic [16:0] near4;
  logic [22:0] near_fraction;
  logic [10:0] near_exponent;

  assign near_field = d2_magnitude[27:10];
  assign near0 = {near_field, 14'd0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      zero8[j] = near0[8 * j +: 8] == 8'd0;
    end
    for (int j = 0; j < 8; j++) begin
      zero4[j] = near0[4 * j +: 4] == 4'd0;
    end
    for (int j = 0; j < 16; j++) begin
      zero2[j] = near0[2 * j +: 2] == 2'd0;
    end
  end

  assign shift16 = near0[31:16] == 16'd0;
  assign shift8 = zero8[{!shift16, 1'b1}];
  assign shift4 = zero4[{!shift16, !shift8, 1'b1}];
  assign shift2 = zero2[{!shift16, !shift8, !shift4, 1'b1}];
  assign shift1 = !near0[{!shift16, !shift8, !shift4, !shift2, 1'b1}];

  assign near1 = shift16 ? {near_field[0], 16'd0} : near_field[16:0];
  assign near2 = shift8 ? {near1[8:0], 8'd0} : near1;
  assign near3 = shift4 ? {near2[12:0], 4'd0} : near2;
  assign near4 = shift2 ? {near3[14:0], 2'd0} : near3;
  assign near_fraction = shift1 ? {near4[15:0], 7'd0} : {near4, 6'd0};
  assign near_exponent = {2'b00, d2_anchor_top} - {6'd0, shift16, shift8, shift4, shift2, shift1};

  // D3: SELECT
  logic        magnitude_zero;
  logic [10:0] exponent_wide;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;

  assign magnitude_zero = d2_magnitude == 29'd0;

  always_comb begin
    if (d2_near) begin
      exponent_wide = near_exponent;
      fraction = near_fraction;
    end else if (carry) begin
      exponent_wide = far_exponent_next;
      fraction = rounded[22:0];
    end else begin
      exponent_wide = far_exponent;
      fraction = rounded[22:0];
    end
  end

  assign overflow = !exponent_wide[10] && exponent_wide[9:0] >= 10'd255;
  assign underflow = exponent_wide[10] || exponent_wide == 11'd0;

  // D3: PACK
  logic [31:0] packed_result;

  always_comb begin
    if (d2_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (d2_infinite) begin
      packed_result = {d2_infinite_sign, 8'hFF, 23'd0};
    end else if (magnitude_zero) begin
      packed_result = {d2_negative_zero, 31'd0};
    end else if (overflow) begin
      packed_result = {d2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {d2_sign, 31'd0};
    end else begin
      packed_result = {d2_sign, exponent_wide[7:0], fraction};
    end
  end

  // D3 REGISTER
  always_ff @(posedge clk) begin
    if (advance) begin
      result <= packed_result;
    end
  end

endmodule
