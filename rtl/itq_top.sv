// Instance traversal queue

module itq_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [269:0] pair_data,
  output logic         pair_ready,
  output logic         desc_req_valid,
  output logic [39:0]  desc_req_addr,
  input  logic         desc_req_ready,
  input  logic         desc_rsp_valid,
  input  logic [255:0] desc_rsp_data,
  output logic         desc_rsp_ready,
  output logic         ray_out_valid,
  output logic [291:0] ray_out_data,
  input  logic         ray_out_ready,
  input  logic         result_valid,
  input  logic [121:0] result_data,
  output logic         result_ready,
  output logic         hit_valid,
  output logic [129:0] hit_data,
  input  logic         hit_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [6:0]   ring_station,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int SLICES = 8;

  // Stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic reset;
  logic ring_reset;

  itq_reset_sync core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out  (reset)
  );

  itq_reset_sync ring_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // Slice reset, relayed once
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= ~reset;
  end

  // Registers and ring node
  logic       config_valid;
  logic       enable;
  logic [7:0] fill_threshold;
  logic [7:0] age_limit;
  logic       pair_accepted;
  logic       batch_sent;
  logic       hit_accepted;
  logic [2:0] error_set;

  itq_register_block register_block (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_station   (ring_station),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .reset          (reset),
    .config_valid   (config_valid),
    .enable         (enable),
    .fill_threshold (fill_threshold),
    .age_limit      (age_limit),
    .pair_accepted  (pair_accepted),
    .batch_sent     (batch_sent),
    .hit_accepted   (hit_accepted),
    .error_set      (error_set)
  );

  // Directory
  logic [SLICES-1:0] queue_credit;
  logic [SLICES-1:0] batch_credit;
  logic [SLICES-1:0] rayop_credit;
  logic [SLICES-1:0] result_credit;
  logic [SLICES-1:0] bus_pair_valid;
  logic [2:0]        bus_pair_bin;
  logic [234:0]      bus_pair_data;
  logic [SLICES-1:0] bus_close_valid;
  logic [2:0]        bus_close_bin;
  logic [33:0]       bus_close_line;
  logic [SLICES-1:0] bus_rayop_valid;
  logic              bus_rayop_end;
  logic [7:0]        bus_rayop_entry;

  itq_directory directory (
    .clk             (clk),
    .reset           (reset),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_ready      (pair_ready),
    .enable          (enable),
    .config_valid    (config_valid),
    .fill_threshold  (fill_threshold),
    .age_limit       (age_limit),
    .queue_credit    (queue_credit),
    .batch_credit    (batch_credit),
    .rayop_credit    (rayop_credit),
    .bus_pair_valid  (bus_pair_valid),
    .bus_pair_bin    (bus_pair_bin),
    .bus_pair_data   (bus_pair_data),
    .bus_close_valid (bus_close_valid),
    .bus_close_bin   (bus_close_bin),
    .bus_close_line  (bus_close_line),
    .bus_rayop_valid (bus_rayop_valid),
    .bus_rayop_end   (bus_rayop_end),
    .bus_rayop_entry (bus_rayop_entry),
    .pair_accepted   (pair_accepted),
    .batch_sent      (batch_sent),
    .scan_en         (scan_en)
  );

  // Result distribution
  logic [SLICES-1:0] bus_result_valid;
  logic [118:0]      bus_result_data;

  itq_result_router result_router (
    .clk              (clk),
    .reset            (reset),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_ready     (result_ready),
    .result_credit    (result_credit),
    .bus_result_valid (bus_result_valid),
    .bus_result_data  (bus_result_data)
  );

  // Descriptor requests and responses
  logic [SLICES-1:0]    slice_desc_req_valid;
  logic [SLICES*34-1:0] slice_desc_req_line;
  logic [SLICES-1:0]    slice_desc_req_ready;
  logic [SLICES-1:0]    bus_desc_valid;
  logic [127:0]         bus_desc_data;

  itq_desc_arbiter desc_arbiter (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (slice_desc_req_valid),
    .req_line       (slice_desc_req_line),
    .req_ready      (slice_desc_req_ready),
    .desc_req_valid (desc_req_valid),
    .desc_req_addr  (desc_req_addr),
    .desc_req_ready (desc_req_ready),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_data  (desc_rsp_data),
    .desc_rsp_ready (desc_rsp_ready),
    .bus_desc_valid (bus_desc_valid),
    .bus_desc_data  (bus_desc_data),
    .scan_en        (scan_en)
  );

  // Relay the bus valids toward the slices
  localparam int BUS_VALIDS = 5 * SLICES;

  logic [BUS_VALIDS-1:0] slice_valids;

  itq_relay #(
    .WIDTH (BUS_VALIDS),
    .RESET (1'b1)
  ) valid_relay (
    .clk   (clk),
    .reset (reset),
    .in    ({bus_desc_valid, bus_result_valid, bus_rayop_valid, bus_close_valid, bus_pair_valid}),
    .out   (slice_valids)
  );

  // Relay the bus data, once for each half of the strip
  localparam int BUS_WIDTH = 3 + 235 + 3 + 34 + 1 + 8 + 119 + 128;

  logic [BUS_WIDTH-1:0] bus_data;
  logic [BUS_WIDTH-1:0] bus_data_west;
  logic [BUS_WIDTH-1:0] bus_data_east;

  assign bus_data = {bus_desc_data, bus_result_data, bus_rayop_entry, bus_rayop_end,
                     bus_close_line, bus_close_bin, bus_pair_data, bus_pair_bin};

  itq_relay #(
    .WIDTH (BUS_WIDTH)
  ) data_relay_west (
    .clk   (clk),
    .reset (reset),
    .in    (bus_data),
    .out   (bus_data_west)
  );

  itq_relay #(
    .WIDTH (BUS_WIDTH)
  ) data_relay_east (
    .clk   (clk),
    .reset (reset),
    .in    (bus_data),
    .out   (bus_data_east)
  );

  // Relay the credits and errors back from the slices
  localparam int RETURN_WIDTH = 7;

  logic [SLICES*RETURN_WIDTH-1:0] slice_returns;
  logic [SLICES*RETURN_WIDTH-1:0] relayed_returns;

  itq_relay #(
    .WIDTH (SLICES * RETURN_WIDTH),
    .RESET (1'b1)
  ) return_relay (
    .clk   (clk),
    .reset (reset),
    .in    (slice_returns),
    .out   (relayed_returns)
  );

  // Transformed ray and final hit merges
  logic [SLICES-1:0]     slice_ray_valid;
  logic [SLICES*289-1:0] slice_ray_data;
  logic [SLICES-1:0]     slice_ray_ready;
  logic [SLICES-1:0]     slice_fhit_valid;
  logic [SLICES*127-1:0] slice_fhit_data;
  logic [SLICES-1:0]     slice_fhit_ready;
  logic [288:0]          ray_merge_data;
  logic [2:0]            ray_merge_index;
  logic [126:0]          hit_merge_data;
  logic [2:0]            hit_merge_index;
  logic                  ray_merge_valid;
  logic                  ray_merge_ready;
  logic                  hit_merge_valid;
  logic                  hit_merge_ready;

  itq_merge #(
    .N     (SLICES),
    .WIDTH (289)
  ) ray_merge (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (slice_ray_valid),
    .in_data   (slice_ray_data),
    .in_ready  (slice_ray_ready),
    .out_valid (ray_merge_valid),
    .out_data  (ray_merge_data),
    .out_index (ray_merge_index),
    .out_ready (ray_merge_ready),
    .scan_en   (scan_en)
  );

  // Take each ready port into a skid buffer beside its pins
  // A ready port that reached the merge's enables failed setup by 244 ps after placement (top-place-24), so
  // each ready now loads only the skid buffer's output register and the merge sees a registered ready.
  itq_skid_buffer #(
    .WIDTH (292)
  ) ray_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (ray_merge_valid),
    .in_ready  (ray_merge_ready),
    .in_data   ({ray_merge_index, ray_merge_data}),
    .out_valid (ray_out_valid),
    .out_ready (ray_out_ready),
    .out_data  (ray_out_data)
  );

  itq_merge #(
    .N     (SLICES),
    .WIDTH (127)
  ) hit_merge (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (slice_fhit_valid),
    .in_data   (slice_fhit_data),
    .in_ready  (slice_fhit_ready),
    .out_valid (hit_merge_valid),
    .out_data  (hit_merge_data),
    .out_index (hit_merge_index),
    .out_ready (hit_merge_ready),
    .scan_en   (scan_en)
  );

  // Put the slice number back into the ray ID
  itq_skid_buffer #(
    .WIDTH (130)
  ) hit_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (hit_merge_valid),
    .in_ready  (hit_merge_ready),
    .in_data   ({hit_merge_data[126:119], hit_merge_index, hit_merge_data[118:0]}),
    .out_valid (hit_valid),
    .out_ready (hit_ready),
    .out_data  (hit_data)
  );

  // Count final hits a cycle late, to keep hit_ready off the counter's carry chain
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_accepted <= 1'b0;
    end else begin
      hit_accepted <= hit_valid & hit_ready;
    end
  end

  // Slices
  logic [SLICES*3-1:0] slice_error;

  for (genvar index = 0; index < SLICES; index++) begin : slices
    logic [BUS_WIDTH-1:0] data;
    logic                 pair_valid_in;
    logic                 close_valid_in;
    logic                 rayop_valid_in;
    logic                 result_valid_in;
    logic                 desc_valid_in;
    logic                 queue_return;
    logic                 batch_return;
    logic                 rayop_return;
    logic                 result_return;
    logic [2:0]           error_return;

    // North row 0 to 4 west to east, west leg 5 to 7
    if (index == 0 || index == 1 || index >= 5) begin : west
      assign data = bus_data_west;
    end else begin : east
      assign data = bus_data_east;
    end

    assign pair_valid_in = slice_valids[0 * SLICES + index];
    assign close_valid_in = slice_valids[1 * SLICES + index];
    assign rayop_valid_in = slice_valids[2 * SLICES + index];
    assign result_valid_in = slice_valids[3 * SLICES + index];
    assign desc_valid_in = slice_valids[4 * SLICES + index];

    itq_slice slice (
      .clk               (clk),
      .rst_n             (slice_rst_n),
      .scan_en           (scan_en),
      .scan_in           (4'b0),
      .scan_out          (),
      .in_pair_valid     (pair_valid_in),
      .in_pair_bin       (data[2:0]),
      .in_pair_data      (data[237:3]),
      .in_close_valid    (close_valid_in),
      .in_close_bin      (data[240:238]),
      .in_close_line     (data[274:241]),
      .in_rayop_valid    (rayop_valid_in),
      .in_rayop_end      (data[275]),
      .in_rayop_entry    (data[283:276]),
      .in_result_valid   (result_valid_in),
      .in_result_data    (data[402:284]),
      .in_desc_valid     (desc_valid_in),
      .in_desc_data      (data[530:403]),
      .out_queue_credit  (queue_return),
      .out_batch_credit  (batch_return),
      .out_rayop_credit  (rayop_return),
      .out_result_credit (result_return),
      .out_error         (error_return),
      .desc_req_valid    (slice_desc_req_valid[index]),
      .desc_req_line     (slice_desc_req_line[index * 34 +: 34]),
      .desc_req_ready    (slice_desc_req_ready[index]),
      .ray_valid         (slice_ray_valid[index]),
      .ray_data          (slice_ray_data[index * 289 +: 289]),
      .ray_ready         (slice_ray_ready[index]),
      .fhit_valid        (slice_fhit_valid[index]),
      .fhit_data         (slice_fhit_data[index * 127 +: 127]),
      .fhit_ready        (slice_fhit_ready[index])
    );

    assign slice_returns[index * RETURN_WIDTH +: RETURN_WIDTH] =
      {error_return, result_return, rayop_return, batch_return, queue_return};
    assign queue_credit[index] = relayed_returns[index * RETURN_WIDTH];
    assign batch_credit[index] = relayed_returns[index * RETURN_WIDTH + 1];
    assign rayop_credit[index] = relayed_returns[index * RETURN_WIDTH + 2];
    assign result_credit[index] = relayed_returns[index * RETURN_WIDTH + 3];
    assign slice_error[index * 3 +: 3] = relayed_returns[index * RETURN_WIDTH + 4 +: 3];
  end

  // Collect the error pulses of all slices
  always_comb begin
    error_set = '0;
    for (int index = 0; index < SLICES; index++) begin
      error_set = error_set | slice_error[index * 3 +: 3];
    end
  end

endmodule
