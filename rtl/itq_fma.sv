// FP32 fused multiply-add pipeline

module itq_fma (
  input  logic        clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Operand registers
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_ff @(posedge clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
    operand_c <= in_c;
  end

  // Stage 1: classify, exponents, partial product tree
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        product_sign;
  logic        product_zero;
  logic        product_infinite;
  logic        invalid;
  logic        special;
  logic [31:0] special_value;
  logic signed [11:0] shift_raw;
  logic signed [11:0] product_exponent;
  logic signed [11:0] base_exponent;
  logic [6:0]  shift;
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = operand_c[30:23];

  // Flush subnormal operands to zero
  assign zero_a = (exponent_a == 8'd0);
  assign zero_b = (exponent_b == 8'd0);
  assign zero_c = (exponent_c == 8'd0);
  assign infinite_a = (exponent_a == 8'hFF) & (operand_a[22:0] == '0);
  assign infinite_b = (exponent_b == 8'hFF) & (operand_b[22:0] == '0);
  assign infinite_c = (exponent_c == 8'hFF) & (operand_c[22:0] == '0);
  assign nan_a = (exponent_a == 8'hFF) & (operand_a[22:0] != '0);
  assign nan_b = (exponent_b == 8'hFF) & (operand_b[22:0] != '0);
  assign nan_c = (exponent_c == 8'hFF) & (operand_c[22:0] != '0);
  assign mantissa_a = {1'b1, operand_a[22:0]};
  assign mantissa_b = {1'b1, operand_b[22:0]};
  assign mantissa_c = zero_c ? 24'd0 : {1'b1, operand_c[22:0]};

  // Resolve zero, infinity and NaN operands
  assign product_sign = operand_a[31] ^ operand_b[31];
  assign product_zero = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;
  assign invalid = nan_a | nan_b | nan_c
                 | (product_infinite & product_zero)
                 | (product_infinite & infinite_c & (product_sign != operand_c[31]));
  assign special = invalid | product_infinite | infinite_c | product_zero;

  always_comb begin
    if (invalid) begin
      special_value = QUIET_NAN;
    end else if (product_infinite) begin
      special_value = {product_sign, 8'hFF, 23'd0};
    end else if (infinite_c) begin
      special_value = {operand_c[31], 8'hFF, 23'd0};
    end else if (!zero_c) begin
      special_value = operand_c;
    end else begin
      special_value = {product_sign & operand_c[31], 31'd0};
    end
  end

  // Place the addend 50 bits above the product LSB before shifting it right
  assign shift_raw = 12'(exponent_a) + 12'(exponent_b) - 12'(exponent_c) - 12'sd100;
  assign product_exponent = 12'(exponent_a) + 12'(exponent_b) - 12'sd99;
  assign base_exponent = (zero_c | (shift_raw > 0)) ? product_exponent : 12'(exponent_c) + 12'sd1;

  always_comb begin
    if (shift_raw <= 0) begin
      shift = 7'd0;
    end else if (shift_raw >= 75) begin
      shift = 7'd75;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  itq_fma_multiplier multiplier (
    .multiplicand (mantissa_a),
    .multiplier   (mantissa_b),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [23:0] s1_mantissa_c;
  logic [6:0]  s1_shift;
  logic signed [11:0] s1_exponent;
  logic        s1_subtract;
  logic        s1_sign_c;
  logic        s1_special;
  logic [31:0] s1_special_value;

  always_ff @(posedge clk) begin
    s1_sum <= tree_sum;
    s1_carry <= tree_carry;
    s1_mantissa_c <= mantissa_c;
    s1_shift <= shift;
    s1_exponent <= base_exponent;
    s1_subtract <= product_sign ^ operand_c[31];
    s1_sign_c <= operand_c[31];
    s1_special <= special;
    s1_special_value <= special_value;
  end

  // Stage 2: product carry-propagate add, addend alignment
  logic [47:0] product;
  logic [98:0] shifted_addend;
  logic [75:0] aligned_addend;

  assign product = s1_sum + s1_carry;
  assign shifted_addend = {s1_mantissa_c, 75'd0} >> s1_shift;

  // Jam the bits below the window into its LSB, which keeps the rounding exact
  assign aligned_addend = {1'b0, shifted_addend[98:25], |shifted_addend[24:0]};

  logic [47:0] s2_product;
  logic [75:0] s2_addend;
  logic signed [11:0] s2_exponent;
  logic        s2_subtract;
  logic        s2_sign_c;
  logic        s2_special;
  logic [31:0] s2_special_value;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_addend <= aligned_addend;
    s2_exponent <= s1_exponent;
    s2_subtract <= s1_subtract;
    s2_sign_c <= s1_sign_c;
    s2_special <= s1_special;
    s2_special_value <= s1_special_value;
  end

  // Stage 3: add or subtract in the 76-bit window
  logic [76:0] window_product;
  logic [76:0] total;

  assign window_product = {28'd0, s2_product, 1'b0};
  assign total = s2_subtract ? {1'b0, s2_addend} - window_product : {1'b0, s2_addend} + window_product;

  logic [76:0] s3_total;
  logic signed [11:0] s3_exponent;
  logic        s3_subtract;
  logic        s3_sign_c;
  logic        s3_special;
  logic [31:0] s3_special_value;

  always_ff @(posedge clk) begin
    s3_total <= total;
    s3_exponent <= s2_exponent;
    s3_subtract <= s2_subtract;
    s3_sign_c <= s2_sign_c;
    s3_special <= s2_special;
    s3_special_value <= s2_special_value;
  end

  // Stage 4: magnitude and leading zeros
  logic        negative;
  logic [75:0] magnitude;
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;

  assign negative = s3_subtract & s3_total[76];
  assign magnitude = negative ? 76'(-s3_total[75:0]) : s3_total[75:0];

  itq_fma_leading_zeros leading_zero_count (
    .value (magnitude),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  logic [75:0] s4_magnitude;
  logic [6:0]  s4_leading_zeros;
  logic        s4_zero;
  logic        s4_sign;
  logic signed [11:0] s4_exponent;
  logic        s4_special;
  logic [31:0] s4_special_value;

  always_ff @(posedge clk) begin
    s4_magnitude <= magnitude;
    s4_leading_zeros <= leading_zeros;
    s4_zero <= magnitude_zero;
    s4_sign <= s3_sign_c ^ negative;
    s4_exponent <= s3_exponent;
    s4_special <= s3_special;
    s4_special_value <= s3_special_value;
  end

  // Stage 5: normalise
  logic [75:0] normalized;

  assign normalized = s4_magnitude << s4_leading_zeros;

  logic [23:0] s5_mantissa;
  logic        s5_guard;
  logic        s5_sticky;
  logic        s5_zero;
  logic        s5_sign;
  logic signed [11:0] s5_exponent;
  logic        s5_special;
  logic [31:0] s5_special_value;

  always_ff @(posedge clk) begin
    s5_mantissa <= normalized[75:52];
    s5_guard <= normalized[51];
    s5_sticky <= |normalized[50:0];
    s5_zero <= s4_zero;
    s5_sign <= s4_sign;
    s5_exponent <= s4_exponent - 12'(s4_leading_zeros);
    s5_special <= s4_special;
    s5_special_value <= s4_special_value;
  end

  // Stage 6: round to nearest even, flush and saturate
  logic        round_up;
  logic [24:0] rounded;
  logic signed [11:0] final_exponent;
  logic [22:0] fraction;
  logic [31:0] packed_result;

  assign round_up = s5_guard & (s5_sticky | s5_mantissa[0]);
  assign rounded = {1'b0, s5_mantissa} + 25'(round_up);
  assign final_exponent = s5_exponent + 12'(rounded[24]);
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

  always_comb begin
    if (s5_special) begin
      packed_result = s5_special_value;
    end else if (s5_zero) begin
      packed_result = 32'd0;
    end else if (final_exponent <= 0) begin
      packed_result = {s5_sign, 31'd0};
    end else if (final_exponent >= 255) begin
      packed_result = {s5_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s5_sign, final_exponent[7:0], fraction};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
