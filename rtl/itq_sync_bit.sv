// Two-flop synchronizer

module itq_sync_bit #(
  // 0 leaves both flip-flops without reset, for a line whose value is only used once its reset has passed
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (RESET && reset) begin
      first_stage <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
