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

  logic [1:0]         occupied;
  logic [1:0][269:0]  slot;
  logic               write_pointer;
  logic               read_pointer;
  logic               transfer;
  logic [1:0]         occupied_next;

  assign transfer = pair_valid & pair_ready;
  assign held_valid = occupied[read_pointer];
  assign held_data = slot[read_pointer];

  // Fill and drain the two slots in turn
  always_comb begin
    occupied_next = occupied;
    if (transfer) begin
      occupied_next[write_pointer] = 1'b1;
    end
    if (accept) begin
      occupied_next[read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      if (transfer) begin
        write_pointer <= ~write_pointer;
      end
      if (accept) begin
        read_pointer <= ~read_pointer;
      end
      pair_ready <= ~&occupied_next & enable & config_valid;
    end
  end

  // Sample the port into every empty slot, so the load enables come from flops
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (~occupied[index]) begin
        slot[index] <= pair_data;
      end
    end
  end

endmodule
