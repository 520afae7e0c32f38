// Instance directory

module itq_directory (
  input  logic         clk,
  input  logic         reset,
  input  logic         pair_valid,
  input  logic [269:0] pair_data,
  output logic         pair_ready,
  input  logic         enable,
  input  logic         config_valid,
  input  logic [7:0]   fill_threshold,
  input  logic [7:0]   age_limit,
  input  logic [7:0]   queue_credit,
  input  logic [7:0]   batch_credit,
  input  logic [7:0]   rayop_credit,
  output logic [7:0]   bus_pair_valid,
  output logic [2:0]   bus_pair_bin,
  output logic [234:0] bus_pair_data,
  output logic [7:0]   bus_close_valid,
  output logic [2:0]   bus_close_bin,
  output logic [33:0]  bus_close_line,
  output logic [7:0]   bus_rayop_valid,
  output logic         bus_rayop_end,
  output logic [7:0]   bus_rayop_entry,
  output logic         pair_accepted,
  output logic         batch_sent,
  input  logic         scan_en
);

  localparam int SLICES = 8;
  localparam int BINS = 8;
  localparam int ENTRIES = SLICES * BINS;

  // First request at or after start, wrapping, as a one-hot
  function automatic logic [63:0] first_entry_from(input logic [63:0] request, input logic [5:0] start);
    logic [127:0] doubled;
    logic [127:0] earlier;
    logic [127:0] first;
    for (int position = 0; position < 64; position++) begin
      doubled[position] = request[position] & (position >= int'(start));
    end
    doubled[127:64] = request;
    earlier = doubled << 1;
    for (int step = 1; step < 128; step = step * 2) begin
      earlier = earlier | (earlier << step);
    end
    first = doubled & ~earlier;
    return first[63:0] | first[127:64];
  endfunction

  function automatic logic [7:0] first_small_from(input logic [7:0] request, input logic [2:0] start);
    logic [15:0] doubled;
    logic [15:0] first;
    for (int position = 0; position < 8; position++) begin
      doubled[position] = request[position] & (position >= int'(start));
    end
    doubled[15:8] = request;
    first = doubled & (~doubled + 16'd1);
    return first[7:0] | first[15:8];
  endfunction

  function automatic logic [5:0] entry_index(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int position = 0; position < 64; position++) begin
      if (onehot[position]) begin
        index = index | 6'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] small_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < 8; position++) begin
      if (onehot[position]) begin
        index = index | 3'(position);
      end
    end
    return index;
  endfunction

  // Input stage
  logic         input_valid;
  logic [269:0] input_data;
  logic         input_take;
  logic [33:0]  input_line;

  itq_directory_input input_stage (
    .clk          (clk),
    .reset        (reset),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_ready   (pair_ready),
    .enable       (enable),
    .config_valid (config_valid),
    .held_valid   (input_valid),
    .held_data    (input_data),
    .accept       (input_take)
  );

  assign input_line = input_data[257:224];

  // Decision register
  logic         held_valid;
  logic [269:0] held_data;
  logic         accept;
  logic         held_end;
  logic [10:0]  held_ray;
  logic [33:0]  held_line;
  logic         decide_load;

  assign held_end = held_data[269];
  assign held_ray = held_data[268:258];
  assign held_line = held_data[257:224];
  assign decide_load = ~held_valid | accept;
  assign input_take = decide_load & input_valid;

  // Entry state
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_due;
  wire  [ENTRIES-1:0][33:0] entry_line;
  logic [ENTRIES-1:0][7:0]  entry_need;
  logic [ENTRIES-1:0][7:0]  entry_age_left;

  // Credits per slice
  logic [SLICES-1:0] queue_available;
  logic [SLICES-1:0] rayop_available;
  logic [SLICES-1:0] batch_available;
  logic [SLICES-1:0] queue_take;
  logic [SLICES-1:0] rayop_take;
  logic [SLICES-1:0] batch_take;

  for (genvar slice = 0; slice < SLICES; slice++) begin : credit
    itq_directory_credit #(.LIMIT(128)) queue (
      .clk       (clk),
      .reset     (reset),
      .take      (queue_take[slice]),
      .give      (queue_credit[slice]),
      .available (queue_available[slice])
    );

    itq_directory_credit #(.LIMIT(8)) rayop (
      .clk       (clk),
      .reset     (reset),
      .take      (rayop_take[slice]),
      .give      (rayop_credit[slice]),
      .available (rayop_available[slice])
    );

    itq_directory_credit #(.LIMIT(8)) batch (
      .clk       (clk),
      .reset     (reset),
      .take      (batch_take[slice]),
      .give      (batch_credit[slice]),
      .available (batch_available[slice])
    );
  end

  // Look up the held key from the registered hit vector
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] hit_with_credit;
  logic [SLICES-1:0]  hit_slice_onehot;
  logic [BINS-1:0]    hit_bin_onehot;
  logic               hit_any;
  logic               hit_ready;

  always_comb begin
    hit_bin_onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit_with_credit[entry] = hit[entry] & queue_available[entry / BINS];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_slice_onehot[slice] = |hit[slice * BINS +: BINS];
      hit_bin_onehot = hit_bin_onehot | hit[slice * BINS +: BINS];
    end
    hit_any = |hit;
    hit_ready = |hit_with_credit;
  end

  // Choose the allocation from registered state only
  logic [2:0]         alloc_pointer;
  logic [SLICES-1:0]  slice_open;
  logic [SLICES-1:0][BINS-1:0] first_free;
  logic [SLICES-1:0]  alloc_slice_onehot;
  logic [BINS-1:0]    alloc_bin_onehot;
  logic [ENTRIES-1:0] alloc_entry_onehot;
  logic               alloc_any;

  always_comb begin
    alloc_bin_onehot = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_open[slice] = queue_available[slice] & ~&entry_valid[slice * BINS +: BINS];
      first_free[slice] = first_small_from(~entry_valid[slice * BINS +: BINS], 3'd0);
    end
    alloc_slice_onehot = first_small_from(slice_open, alloc_pointer);
    for (int slice = 0; slice < SLICES; slice++) begin
      alloc_entry_onehot[slice * BINS +: BINS] = alloc_slice_onehot[slice] ? first_free[slice] : '0;
      alloc_bin_onehot = alloc_bin_onehot | alloc_entry_onehot[slice * BINS +: BINS];
    end
    alloc_any = |slice_open;
  end

  // Decide on the held message
  logic               rayop_ready;
  logic               accept_pair;
  logic               allocate;
  logic [SLICES-1:0]  target_slice_onehot;
  logic [BINS-1:0]    target_bin_onehot;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_bump;

  assign rayop_ready = rayop_available[held_ray[2:0]];
  assign accept = held_valid & rayop_ready & (held_end | (hit_any ? hit_ready : alloc_any));
  assign accept_pair = accept & ~held_end;
  assign allocate = accept_pair & ~hit_any;
  assign target_slice_onehot = hit_any ? hit_slice_onehot : alloc_slice_onehot;
  assign target_bin_onehot = hit_any ? hit_bin_onehot : alloc_bin_onehot;
  assign entry_allocate = allocate ? alloc_entry_onehot : '0;
  assign entry_bump = accept_pair ? hit : '0;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      queue_take[slice] = accept_pair & target_slice_onehot[slice];
      rayop_take[slice] = accept & (held_ray[2:0] == 3'(slice));
    end
  end

  // Choose one due entry to launch
  logic [5:0]         launch_pointer;
  logic [ENTRIES-1:0] launch_candidate;
  logic [ENTRIES-1:0] launch_onehot;
  logic [5:0]         launch_entry;
  logic               launch_any;
  logic [33:0]        launch_line;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      launch_candidate[entry] = entry_valid[entry] & entry_due[entry] & batch_available[entry / BINS];
    end
    launch_onehot = first_entry_from(launch_candidate, launch_pointer);
    launch_entry = entry_index(launch_onehot);
    launch_any = |launch_candidate;
    launch_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      launch_line = launch_line | (launch_onehot[entry] ? entry_line[entry] : '0);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      batch_take[slice] = |launch_onehot[slice * BINS +: BINS];
    end
  end

  // Compare the next key a cycle ahead
  // The compare sees the entries before this cycle's launch and allocation, so both are patched in.
  logic [ENTRIES-1:0] input_hit;
  logic               same_line;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      input_hit[entry] = entry_valid[entry] & ~launch_onehot[entry] & (entry_line[entry] == input_line);
    end
  end

  assign same_line = (input_line == held_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (decide_load) begin
      held_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      held_data <= input_data;
      hit <= input_hit | ((allocate & same_line) ? alloc_entry_onehot : '0);
    end else begin
      hit <= hit & ~launch_onehot;
    end
  end

  // Prepare the due flags of the next cycle
  // Each entry counts down the pairs and ticks it still needs, loaded at allocation, so that the
  // configuration only reaches the entries' load multiplexers and each due flag is a compare with zero.
  logic [ENTRIES-1:0] due_next;
  logic [7:0]         threshold_less_one;
  logic [7:0]         limit;
  logic               threshold_one;

  // Register the configuration next to the entries, because it arrives from the register block across the strip
  always_ff @(posedge clk) begin
    threshold_less_one <= fill_threshold - 8'd1;
    threshold_one <= (fill_threshold == 8'd1);
    limit <= age_limit;
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (~entry_valid[entry]) begin
        due_next[entry] = threshold_one;
      end else if (entry_bump[entry]) begin
        due_next[entry] = (entry_need[entry][7:1] == 7'd0) | (entry_age_left[entry] == 8'd0);
      end else begin
        due_next[entry] = (entry_need[entry] == 8'd0) | (entry_age_left[entry] == 8'd0);
      end
    end
  end

  // Count age ticks of 16 cycles
  logic [3:0] prescaler;
  logic       tick;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else begin
      prescaler <= prescaler + 4'd1;
      tick <= &prescaler;
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_due <= '0;
      alloc_pointer <= '0;
      launch_pointer <= '0;
    end else begin
      entry_valid <= (entry_valid & ~launch_onehot) | entry_allocate;
      entry_due <= due_next;
      if (allocate) begin
        alloc_pointer <= small_index(alloc_slice_onehot) + 3'd1;
      end
      if (launch_any) begin
        launch_pointer <= launch_entry + 6'd1;
      end
    end
  end

  // Load the held line into the allocation target through its own clock gate
  // The target comes from registered state only, so the gate enables settle early in the cycle.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : line_store
    logic line_clk;

    itq_clock_gate gate (
      .clk          (clk),
      .enable       (alloc_entry_onehot[entry]),
      .test_enable  (scan_en),
      .reset_active (reset),
      .gated_clk    (line_clk)
    );

    logic [33:0] line;

    always_ff @(posedge line_clk) begin
      line <= held_line;
    end

    assign entry_line[entry] = line;
  end

  // Hold free entries at their starting counts, and count down while they are open
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (~entry_valid[entry]) begin
        entry_need[entry] <= threshold_less_one;
        entry_age_left[entry] <= limit;
      end else begin
        if (entry_bump[entry] & (entry_need[entry] != 8'd0)) begin
          entry_need[entry] <= entry_need[entry] - 8'd1;
        end
        if (tick & (entry_age_left[entry] != 8'd0)) begin
          entry_age_left[entry] <= entry_age_left[entry] - 8'd1;
        end
      end
    end
  end

  // Drive the distribution bus
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_pair_valid <= '0;
      bus_close_valid <= '0;
      bus_rayop_valid <= '0;
      pair_accepted <= 1'b0;
      batch_sent <= 1'b0;
    end else begin
      bus_pair_valid <= queue_take;
      bus_close_valid <= batch_take;
      bus_rayop_valid <= rayop_take;
      pair_accepted <= accept_pair;
      batch_sent <= launch_any;
    end
  end

  always_ff @(posedge clk) begin
    bus_pair_bin <= small_index(target_bin_onehot);
    bus_pair_data <= {held_ray, held_data[223:0]};
    bus_close_bin <= launch_entry[2:0];
    bus_close_line <= launch_line;
    bus_rayop_end <= held_end;
    bus_rayop_entry <= held_ray[10:3];
  end

endmodule
