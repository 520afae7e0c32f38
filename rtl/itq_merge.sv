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
  input  logic                 out_ready,
  input  logic                 scan_en
);

  localparam int INDEX_WIDTH = $clog2(N);

  logic [N-1:0]           hold_valid;
  logic [N-1:0]           hold_valid_next;
  logic [N-1:0]           hold_take;
  wire  [WIDTH-1:0]       hold_data [N];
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

  // Hold one word for each input behind a registered ready
  // An input can deliver one word every two cycles, which is far above the rate of any one slice.
  assign hold_valid_next = (hold_valid & ~hold_take) | (in_valid & in_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= '0;
      in_ready <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      in_ready <= ~hold_valid_next;
    end
  end

  // Clock each holding register only when it takes a word, which saves a multiplexer on every bit
  for (genvar i = 0; i < N; i++) begin : g_input
    logic hold_clk;

    itq_clock_gate gate (
      .clk          (clk),
      .enable       (in_valid[i] & in_ready[i]),
      .test_enable  (scan_en),
      .reset_active (reset),
      .gated_clk    (hold_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge hold_clk) begin
      word <= in_data[i*WIDTH +: WIDTH];
    end

    assign hold_data[i] = word;
  end

  // Pick the first waiting input after the last winner
  assign masked_valid = hold_valid & after_last;

  always_comb begin
    grant_masked = '0;
    grant_any = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (masked_valid[i]) begin
        grant_masked = '0;
        grant_masked[i] = 1'b1;
      end
      if (hold_valid[i]) begin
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
      grant_data = grant_data | (hold_data[i] & {WIDTH{grant[i]}});
      if (i > 0) begin
        after_grant[i] = after_grant[i-1] | grant[i-1];
      end
    end
  end

  // Let out_ready reach only the enables, because the grant is settled from flops before it arrives
  assign load = ~out_valid | out_ready;
  assign take = load & (hold_valid != '0);
  assign hold_take = grant & {N{load}};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      after_last <= '0;
    end else begin
      if (load) begin
        out_valid <= (hold_valid != '0);
      end
      if (take) begin
        after_last <= after_grant;
      end
    end
  end

  // Load the output word through enable multiplexers. A clock gate here stands at the root of its own
  // branch of the top's tree, clocked far ahead of the registers' mean arrival to which the ready port's
  // budget refers, and its enable from out_ready failed setup by 99 ps after the top's clock tree in top-cts-4.
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= grant_data;
      out_index <= grant_index;
    end
  end

endmodule
