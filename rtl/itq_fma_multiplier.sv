// Booth multiplier to carry-save form

module itq_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  localparam int ROWS = 13;

  logic [26:0] digits;
  logic [47:0] rows [ROWS];
  logic [ROWS-1:0] negate;
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];

  function automatic logic [47:0] csa_sum(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
  endfunction

  assign digits = {2'b00, multiplier, 1'b0};

  // Build radix-4 Booth rows, sign-extended to 48 bits
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic [24:0] magnitude;
      logic [25:0] value;

      triplet = digits[2*i +: 3];
      one = triplet[0] ^ triplet[1];
      two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      negate[i] = triplet[2] & ~(triplet[1] & triplet[0]);
      magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
      value = negate[i] ? ~{1'b0, magnitude} : {1'b0, magnitude};
      rows[i] = 48'({{22{value[25]}}, value} << (2 * i));
    end

    // Complete the negative rows with a one in the free low bits of the next row
    for (int i = 1; i < ROWS; i++) begin
      rows[i][2*i-2] = negate[i-1];
    end
  end

  // Reduce 13 rows to 9
  for (genvar g = 0; g < 4; g++) begin : reduce1
    assign level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end
  assign level1[8] = rows[12];

  // Reduce 9 rows to 6
  for (genvar g = 0; g < 3; g++) begin : reduce2
    assign level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  // Reduce 6 rows to 4
  for (genvar g = 0; g < 2; g++) begin : reduce3
    assign level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  // Reduce 4 rows to 3, then to 2
  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign sum = csa_sum(level4[0], level4[1], level4[2]);
  assign carry = csa_carry(level4[0], level4[1], level4[2]);

endmodule
