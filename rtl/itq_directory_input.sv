// Directory input stage

module itq_directory_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         pair_valid,
  input  logic [269:0] pair_data,
  output logic         pair_ready,
  input  logic         enable,
  input  logic         config_valid,
  output logic         held_valid,
  output logic [269:0] held_data,
  input  logic         accept
);

  logic         spare_valid;
  logic [269:0] spare_data;
  logic         transfer;
  logic         load_held;
  logic         spare_valid_next;

  assign transfer = pair_valid & pair_ready;
  assign load_held = ~held_valid | accept;

  // Park a message in the spare only while the held one stays
  always_comb begin
    spare_valid_next = spare_valid;
    if (load_held) begin
      spare_valid_next = 1'b0;
    end else if (transfer) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      if (load_held) begin
        held_valid <= spare_valid | transfer;
      end
      spare_valid <= spare_valid_next;
      pair_ready <= ~spare_valid_next & enable & config_valid;
    end
  end

  // Sample the port into the spare whenever it is empty, so its load enable is a flop
  always_ff @(posedge clk) begin
    if (load_held) begin
      held_data <= spare_valid ? spare_data : pair_data;
    end
    if (~spare_valid) begin
      spare_data <= pair_data;
    end
  end

endmodule
