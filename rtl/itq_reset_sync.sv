// Reset synchronizer

module itq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out = ~second_stage;

endmodule
