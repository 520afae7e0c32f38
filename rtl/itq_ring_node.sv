// Register ring node

module itq_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [6:0]  ring_station,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic [19:0] config_word,
  input  logic        config_taken,
  input  logic [98:0] status_word
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h00;
  localparam logic [6:0] ADDRESS_FILL_THRESHOLD = 7'h01;
  localparam logic [6:0] ADDRESS_AGE_LIMIT = 7'h02;
  localparam logic [6:0] ADDRESS_ERROR_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_PAIR_COUNT = 7'h04;
  localparam logic [6:0] ADDRESS_BATCH_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_HIT_COUNT = 7'h06;

  logic [1:0]  packet_op;
  logic [6:0]  packet_station;
  logic [6:0]  packet_address;
  logic [7:0]  write_value;
  logic        served;
  logic        write;
  logic [31:0] read_data;
  logic [47:0] response;

  logic        enable;
  logic [7:0]  fill_threshold;
  logic [7:0]  age_limit;
  logic [2:0]  clear_mask;
  logic [7:0]  fill_threshold_effective;
  logic [7:0]  written_limit;

  logic [2:0]  mirror_error_status;
  logic [31:0] mirror_pair_count;
  logic [31:0] mirror_batch_count;
  logic [31:0] mirror_hit_count;

  assign {mirror_error_status, mirror_pair_count, mirror_batch_count, mirror_hit_count} = status_word;

  // Decode the packet at the port
  assign {packet_op, packet_station, packet_address} = ring_in_data[47:32];
  assign write_value = ring_in_data[7:0];
  assign served = ring_in_valid & (packet_station == ring_station) & ~packet_op[1];
  assign write = served & (packet_op == OP_WRITE);

  // Select read data
  always_comb begin
    case (packet_address)
      ADDRESS_CONTROL: read_data = {31'd0, enable};
      ADDRESS_FILL_THRESHOLD: read_data = {24'd0, fill_threshold};
      ADDRESS_AGE_LIMIT: read_data = {24'd0, age_limit};
      ADDRESS_ERROR_STATUS: read_data = {29'd0, mirror_error_status};
      ADDRESS_PAIR_COUNT: read_data = mirror_pair_count;
      ADDRESS_BATCH_COUNT: read_data = mirror_batch_count;
      ADDRESS_HIT_COUNT: read_data = mirror_hit_count;
      default: read_data = 32'd0;
    endcase
  end

  // Replace a request by its response
  assign response = {1'b1, packet_op[0], packet_station, packet_address,
                     (packet_op == OP_READ) ? read_data : 32'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= served ? response : ring_in_data;
  end

  // Store 0 as 1 in both limits
  assign written_limit = (write_value == 8'd0) ? 8'd1 : write_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      fill_threshold <= 8'd32;
      age_limit <= 8'd64;
      clear_mask <= 3'd0;
    end else begin
      if (write && packet_address == ADDRESS_CONTROL) begin
        enable <= write_value[0];
      end
      if (write && packet_address == ADDRESS_FILL_THRESHOLD) begin
        fill_threshold <= written_limit;
      end
      if (write && packet_address == ADDRESS_AGE_LIMIT) begin
        age_limit <= written_limit;
      end

      // Collect clears until a configuration word takes them
      clear_mask <= (config_taken ? 3'd0 : clear_mask)
                  | ((write && packet_address == ADDRESS_ERROR_STATUS) ? write_value[2:0] : 3'd0);
    end
  end

  // Give the core at most 128
  assign fill_threshold_effective = fill_threshold[7] ? 8'd128 : fill_threshold;

  assign config_word = {enable, fill_threshold_effective, age_limit, clear_mask};

endmodule
