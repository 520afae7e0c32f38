// Testbench arithmetic and descriptor helpers

package itq_tb_fp_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  // Fused multiply-add with one RNE rounding, flushed subnormals and canonical NaN
  function automatic logic [31:0] fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic sign_a;
    logic sign_b;
    logic sign_c;
    logic sign_p;
    logic sign_r;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [7:0] exp_c;
    logic [47:0] product;
    logic [23:0] addend;
    logic signed [191:0] sum;
    logic [191:0] magnitude;
    logic [191:0] remainder;
    logic [191:0] half;
    logic [24:0] mantissa;
    int exp_p;
    int exp_c_unb;
    int base;
    int msb;
    int shift;
    int biased;
    bit zero_a;
    bit zero_b;
    bit zero_c;

    sign_a = a[31];
    sign_b = b[31];
    sign_c = c[31];
    exp_a = a[30:23];
    exp_b = b[30:23];
    exp_c = c[30:23];
    sign_p = sign_a ^ sign_b;

    // NaN inputs and invalid operations
    if ((exp_a == 8'hFF && a[22:0] != 0) || (exp_b == 8'hFF && b[22:0] != 0) || (exp_c == 8'hFF && c[22:0] != 0)) begin
      return CANONICAL_NAN;
    end
    zero_a = (exp_a == 0);
    zero_b = (exp_b == 0);
    zero_c = (exp_c == 0);
    if (exp_a == 8'hFF || exp_b == 8'hFF) begin
      if (zero_a || zero_b) begin
        return CANONICAL_NAN;
      end
      if (exp_c == 8'hFF && sign_c != sign_p) begin
        return CANONICAL_NAN;
      end
      return {sign_p, 8'hFF, 23'd0};
    end
    if (exp_c == 8'hFF) begin
      return {sign_c, 8'hFF, 23'd0};
    end

    // Zero product
    if (zero_a || zero_b) begin
      if (zero_c) begin
        return {sign_p & sign_c, 31'd0};
      end
      return c;
    end

    // Exact sum on a common exponent
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    exp_p = int'(exp_a) + int'(exp_b) - 300;
    if (zero_c) begin
      addend = 0;
      exp_c_unb = exp_p;
    end
    else begin
      addend = {1'b1, c[22:0]};
      exp_c_unb = int'(exp_c) - 150;
    end

    // Replace a far smaller operand by a sticky unit. Any nonzero value of the same sign this far
    // below the rounding point gives the same rounded result, and it bounds the sum width.
    if (!zero_c && exp_p - exp_c_unb > 100) begin
      addend = 1;
      exp_c_unb = exp_p - 80;
    end
    else if (!zero_c && exp_c_unb - exp_p > 100) begin
      product = 1;
      exp_p = exp_c_unb - 80;
    end
    base = (exp_p < exp_c_unb) ? exp_p : exp_c_unb;
    sum = 0;
    if (sign_p) begin
      sum = sum - ($signed({144'd0, product}) <<< (exp_p - base));
    end
    else begin
      sum = sum + ($signed({144'd0, product}) <<< (exp_p - base));
    end
    if (sign_c) begin
      sum = sum - ($signed({168'd0, addend}) <<< (exp_c_unb - base));
    end
    else begin
      sum = sum + ($signed({168'd0, addend}) <<< (exp_c_unb - base));
    end

    // Exact cancellation
    if (sum == 0) begin
      return 32'd0;
    end
    sign_r = sum[191];
    magnitude = sign_r ? 192'(-sum) : 192'(sum);

    // Find the leading one
    msb = 0;
    for (int step = 128; step >= 1; step = step / 2) begin
      if (msb + step < 192 && (magnitude >> (msb + step)) != 0) begin
        msb = msb + step;
      end
    end

    // Round to 24 bits, nearest even
    if (msb > 23) begin
      shift = msb - 23;
      mantissa = 25'(magnitude >> shift);
      remainder = magnitude & ((192'd1 << shift) - 1);
      half = 192'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) begin
        mantissa = mantissa + 1;
      end
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        msb = msb + 1;
      end
    end
    else begin
      mantissa = 25'(magnitude << (23 - msb));
    end

    // Flush tiny results, saturate to infinity
    biased = msb + base + 127;
    if (biased < 1) begin
      return {sign_r, 31'd0};
    end
    if (biased >= 255) begin
      return {sign_r, 8'hFF, 23'd0};
    end
    return {sign_r, biased[7:0], mantissa[22:0]};
  endfunction

  // Mix a 64-bit key
  function automatic logic [63:0] mix64(input logic [63:0] key);
    logic [63:0] z;
    z = key + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Draw a float from a hash, mostly moderate with some edge values
  function automatic logic [31:0] float_from_hash(input logic [63:0] hash, input bit finite_only);
    logic [7:0] kind;
    logic [7:0] exponent;
    kind = hash[63:56];
    exponent = 8'(hash[55:48] % 40) + 8'd108;
    if (kind < 8'd6) begin
      return {hash[0], 31'd0};
    end
    if (kind < 8'd10) begin
      return {hash[0], 8'd0, hash[22:0] | 23'd1};
    end
    if (kind < 8'd14) begin
      exponent = 8'd1 + 8'(hash[55:48] % 20);
    end
    else if (kind < 8'd18) begin
      exponent = 8'd234 + 8'(hash[55:48] % 20);
    end
    else if (kind < 8'd24) begin
      return {hash[0], 8'd127, 23'd0};
    end
    else if (!finite_only && kind < 8'd26) begin
      return {hash[0], 8'hFF, 23'd0};
    end
    else if (!finite_only && kind < 8'd27) begin
      return {hash[0], 8'hFF, hash[22:0] | 23'd1};
    end
    return {hash[0], exponent, hash[22:0]};
  endfunction

  // Descriptor content of a line
  // Make about one element in twenty an infinity or a NaN, which puts one in about half of the descriptors
  function automatic logic [31:0] matrix_element(input logic [33:0] line, input int row, input int column);
    logic [63:0] hash;
    hash = mix64({30'd0, line} ^ (64'(row * 4 + column + 1) << 40));
    if (hash[39:32] < 8'd13) begin
      case (hash[41:40])
        2'd0: return {hash[0], 8'hFF, 23'd0};
        2'd1: return {hash[0], 8'hFF, hash[22:0] | 23'd1};
        2'd2: return CANONICAL_NAN;
        default: return {1'b1, 8'hFF, 23'd0};
      endcase
    end
    return float_from_hash(hash, 1'b1);
  endfunction

  function automatic logic [13:0] descriptor_instance(input logic [33:0] line);
    logic [63:0] hash;
    hash = mix64({30'd0, line} ^ 64'h5A5A000000000000);
    return hash[13:0];
  endfunction

  function automatic logic [39:0] descriptor_root(input logic [33:0] line);
    logic [63:0] hash;
    hash = mix64({30'd0, line} ^ 64'hC3C3000000000000);
    return hash[53:14];
  endfunction

  function automatic logic [255:0] descriptor_beat(input logic [33:0] line, input bit second);
    logic [255:0] beat;
    logic [63:0] junk;
    beat = 0;
    if (!second) begin
      for (int column = 0; column < 4; column++) begin
        beat[32*column +: 32] = matrix_element(line, 0, column);
        beat[128 + 32*column +: 32] = matrix_element(line, 1, column);
      end
    end
    else begin
      for (int column = 0; column < 4; column++) begin
        beat[32*column +: 32] = matrix_element(line, 2, column);
      end
      beat[167:128] = descriptor_root(line);
      beat[181:168] = descriptor_instance(line);
      junk = mix64({30'd0, line} ^ 64'h0F0F000000000000);
      beat[255:182] = {junk[9:0], junk};
    end
    return beat;
  endfunction

  // Object-space ray of a pair, without the lane field
  function automatic logic [288:0] transform_pair(input logic [269:0] pair, input logic [13:0] instance_id,
                                                  input logic [39:0] root);
    logic [31:0] origin [3];
    logic [31:0] direction [3];
    logic [31:0] element [3][4];
    logic [31:0] origin_out [3];
    logic [31:0] direction_out [3];
    for (int axis = 0; axis < 3; axis++) begin
      origin[axis] = pair[32*axis +: 32];
      direction[axis] = pair[96 + 32*axis +: 32];
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        element[row][column] = matrix_element(pair[257:224], row, column);
      end
    end
    for (int row = 0; row < 3; row++) begin
      origin_out[row] = fma(element[row][0], origin[0],
                            fma(element[row][1], origin[1], fma(element[row][2], origin[2], element[row][3])));
      direction_out[row] = fma(element[row][0], direction[0],
                               fma(element[row][1], direction[1], fma(element[row][2], direction[2], NEGATIVE_ZERO)));
    end
    return {pair[268:258], instance_id, root, pair[223:192],
            direction_out[2], direction_out[1], direction_out[0], origin_out[2], origin_out[1], origin_out[0]};
  endfunction

endpackage
