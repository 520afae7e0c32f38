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
  output logic [33:0]  held_line,
  input  logic         accept
);

  localparam int SLOTS = 3;

  logic               transfer;
  logic               port_valid;
  logic [269:0]       port_data;
  logic [SLOTS-1:0]   occupied;
  logic [SLOTS-1:0]   occupied_next;
  logic [SLOTS-1:0][269:0] slot;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [1:0]         occupied_count;

  // Register the port with no logic in front
  // The pair pins lie on the far side of the north slices, so the wire to the strip gets a cycle of its own.
  assign transfer = pair_valid & pair_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pair_data;
  end

  // Fill and drain the three slots in turn
  assign held_valid = occupied[read_pointer];
  assign held_data = slot[read_pointer];

  always_comb begin
    occupied_next = occupied;
    if (port_valid) begin
      occupied_next[write_pointer] = 1'b1;
    end
    if (accept) begin
      occupied_next[read_pointer] = 1'b0;
    end
    occupied_count = 2'(occupied_next[0]) + 2'(occupied_next[1]) + 2'(occupied_next[2]);
  end

  // Select the key of the head through a one-hot copy of the read pointer
  // The key feeds the directory's 64 compares, so it gets a select of its own with a fanout of 34.
  logic [SLOTS-1:0] line_select;

  always_comb begin
    held_line = '0;
    for (int index = 0; index < SLOTS; index++) begin
      held_line = held_line | (line_select[index] ? slot[index][257:224] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_select <= SLOTS'(1);
    end else if (accept) begin
      line_select <= {line_select[SLOTS-2:0], line_select[SLOTS-1]};
    end
  end

  // Keep a slot free for the message in the port register and for the one accepted now
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      pair_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      if (port_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (accept) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      pair_ready <= ((occupied_count + 2'(transfer)) <= 2'd2) & (occupied_count != 2'd3) & enable & config_valid;
    end
  end

  // Sample the port register into every empty slot, so the load enables come from flops
  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (~occupied[index]) begin
        slot[index] <= port_data;
      end
    end
  end

endmodule
