// Leading zero count, 76 bits

module itq_fma_leading_zeros (
  input  logic [75:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  logic [127:0] padded;
  logic [63:0]  found [7];
  logic [6:0]   partial [7][64];

  // Pad with ones so that the count saturates at 76
  assign padded = {value, {52{1'b1}}};

  // Count pairs, then merge halves up the tree
  always_comb begin
    for (int node = 0; node < 64; node++) begin
      found[0][node] = padded[2*node+1] | padded[2*node];
      partial[0][node] = {6'b0, ~padded[2*node+1]};
    end

    for (int level = 1; level < 7; level++) begin
      found[level] = '0;
      for (int node = 0; node < 64; node++) begin
        partial[level][node] = '0;
      end
      for (int node = 0; node < (64 >> level); node++) begin
        found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
        if (found[level-1][2*node+1]) begin
          partial[level][node] = partial[level-1][2*node+1];
        end else begin
          partial[level][node] = partial[level-1][2*node] | (7'd1 << level);
        end
      end
    end
  end

  assign count = partial[6][0];
  assign zero = ~|value;

endmodule
