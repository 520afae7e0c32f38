// Relay stage

module itq_relay #(
  parameter int WIDTH = 1,
  parameter bit RESET = 0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (RESET) begin : g_cleared
    always_ff @(posedge clk) begin
      if (reset) begin
        out <= '0;
      end else begin
        out <= in;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      out <= in;
    end
  end

endmodule
