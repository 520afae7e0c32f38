// Round-robin merge

module itq_merge #(
  parameter int N = 8,
  parameter int WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [N-1:0]         in_valid,
  input  logic [N*WIDTH-1:0]   in_data,
  output logic [N-1:0]         in_ready,
  output logic                 out_valid,
  output logic [WIDTH-1:0]     out_data,
  output logic [$clog2(N)-1:0] out_index,
  input  logic                 out_ready
);

  localparam int INDEX_WIDTH = $clog2(N);

  logic [N-1:0]           skid_valid;
  logic [N-1:0]           skid_ready;
  logic [WIDTH-1:0]       skid_data [N];
  logic [N-1:0]           after_last;
  logic [N-1:0]           masked_valid;
  logic [N-1:0]           grant_masked;
  logic [N-1:0]           grant_any;
  logic [N-1:0]           grant;
  logic [N-1:0]           after_grant;
  logic [INDEX_WIDTH-1:0] grant_index;
  logic [WIDTH-1:0]       grant_data;
  logic                   load;
  logic                   take;

  // Register every input ready
  for (genvar i = 0; i < N; i++) begin : g_input
    itq_skid_buffer #(
      .WIDTH (WIDTH)
    ) skid (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (in_valid[i]),
      .in_ready  (in_ready[i]),
      .in_data   (in_data[i*WIDTH +: WIDTH]),
      .out_valid (skid_valid[i]),
      .out_ready (skid_ready[i]),
      .out_data  (skid_data[i])
    );
  end

  // Pick the first waiting input after the last winner
  assign masked_valid = skid_valid & after_last;

  always_comb begin
    grant_masked = '0;
    grant_any = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (masked_valid[i]) begin
        grant_masked = '0;
        grant_masked[i] = 1'b1;
      end
      if (skid_valid[i]) begin
        grant_any = '0;
        grant_any[i] = 1'b1;
      end
    end
  end

  assign grant = (masked_valid != '0) ? grant_masked : grant_any;

  // Encode the winner and select its word
  always_comb begin
    grant_index = '0;
    grant_data = '0;
    after_grant = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_WIDTH'(i);
      end
      grant_data = grant_data | (skid_data[i] & {WIDTH{grant[i]}});
      if (i > 0) begin
        after_grant[i] = after_grant[i-1] | grant[i-1];
      end
    end
  end

  // Let out_ready gate only the enables, because the grant is settled from flops before it arrives
  assign load = ~out_valid | out_ready;
  assign take = load & (skid_valid != '0);
  assign skid_ready = grant & {N{load}};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      after_last <= '0;
    end else begin
      if (load) begin
        out_valid <= (skid_valid != '0);
      end
      if (take) begin
        after_last <= after_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= grant_data;
      out_index <= grant_index;
    end
  end

endmodule
