// Clock gate wrapper

module itq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // Force the clock on during reset so that synchronous resets reach the group
  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable | reset_active),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
