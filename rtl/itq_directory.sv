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
    .held_line    (input_line),
    .accept       (input_take)
  );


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
  logic [SLICES-1:0] batch_available;
  logic [SLICES-1:0] rayop_available_kept;
  logic [SLICES-1:0] rayop_available_taken;
  logic [SLICES-1:0] queue_take;
  logic [SLICES-1:0] rayop_take;
  logic [SLICES-1:0] batch_take;

  for (genvar slice = 0; slice < SLICES; slice++) begin : credit
    itq_directory_credit #(.LIMIT(128)) queue (
      .clk       (clk),
      .reset     (reset),
      .take      (queue_take[slice]),
      .give      (queue_credit[slice]),
      .available (queue_available[slice]),
      /* verilator lint_off PINCONNECTEMPTY */
      .available_kept  (),
      .available_taken ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    itq_directory_credit #(.LIMIT(8)) rayop (
      .clk       (clk),
      .reset     (reset),
      .take      (rayop_take[slice]),
      .give      (rayop_credit[slice]),
      /* verilator lint_off PINCONNECTEMPTY */
      .available       (),
      /* verilator lint_on PINCONNECTEMPTY */
      .available_kept  (rayop_available_kept[slice]),
      .available_taken (rayop_available_taken[slice])
    );

    itq_directory_credit #(.LIMIT(8)) batch (
      .clk       (clk),
      .reset     (reset),
      .take      (batch_take[slice]),
      .give      (batch_credit[slice]),
      .available (batch_available[slice]),
      /* verilator lint_off PINCONNECTEMPTY */
      .available_kept  (),
      .available_taken ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // Look up the held key from the registered hit vector
  // The slice reduction of the hit vector is registered with it, so the decision starts from eight bits.
  logic [ENTRIES-1:0] hit;
  logic [SLICES-1:0]  hit_slice_onehot;
  logic [BINS-1:0]    hit_bin_onehot;
  logic               hit_any;
  logic               hit_ready;

  always_comb begin
    hit_bin_onehot = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_bin_onehot = hit_bin_onehot | hit[slice * BINS +: BINS];
    end
  end

  assign hit_ready = |(hit_slice_onehot & queue_available);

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

  // Register the ray operation credit of the message that will be held next
  // The late accept only selects among three values prepared from the credit counters.
  logic [2:0] input_ray_slice;
  logic       rayop_ready_loaded;
  logic       rayop_ready_accepted;
  logic       rayop_ready_kept;

  assign input_ray_slice = input_data[260:258];
  assign rayop_ready_loaded = rayop_available_kept[input_ray_slice];
  assign rayop_ready_accepted = (input_ray_slice == held_ray[2:0]) ? rayop_available_taken[held_ray[2:0]] : rayop_ready_loaded;
  assign rayop_ready_kept = rayop_available_kept[held_ray[2:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      rayop_ready <= 1'b0;
    end else if (~held_valid) begin
      rayop_ready <= rayop_ready_loaded;
    end else begin
      rayop_ready <= accept ? rayop_ready_accepted : rayop_ready_kept;
    end
  end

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
  // Slices take turns, and so do the bins of each slice. Both choices are made side by side, so the
  // line multiplexer splits into a bin stage and a slice stage.
  logic [2:0]                   launch_slice_pointer;
  logic [SLICES-1:0][2:0]       launch_bin_pointer;
  logic [SLICES-1:0][BINS-1:0]  launch_candidate;
  logic [SLICES-1:0]            launch_slice_due;
  logic [SLICES-1:0]            launch_slice_onehot;
  logic [SLICES-1:0][BINS-1:0]  launch_bin_choice;
  logic [SLICES-1:0][2:0]       launch_bin_index;
  logic [SLICES-1:0][33:0]      launch_slice_line;
  logic [ENTRIES-1:0]           launch_onehot;
  logic [2:0]                   launch_bin;
  logic                         launch_any;
  logic [33:0]                  launch_line;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      launch_candidate[slice] = entry_valid[slice * BINS +: BINS] & entry_due[slice * BINS +: BINS] & {BINS{batch_available[slice]}};
      launch_slice_due[slice] = |launch_candidate[slice];
      launch_bin_choice[slice] = first_small_from(launch_candidate[slice], launch_bin_pointer[slice]);
      launch_bin_index[slice] = small_index(launch_bin_choice[slice]);
      launch_slice_line[slice] = '0;
      for (int bin = 0; bin < BINS; bin++) begin
        launch_slice_line[slice] = launch_slice_line[slice] | (launch_bin_choice[slice][bin] ? entry_line[slice * BINS + bin] : '0);
      end
    end
    launch_slice_onehot = first_small_from(launch_slice_due, launch_slice_pointer);
    launch_any = |launch_slice_due;
    launch_bin = '0;
    launch_line = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      launch_onehot[slice * BINS +: BINS] = launch_slice_onehot[slice] ? launch_bin_choice[slice] : '0;
      launch_bin = launch_bin | (launch_slice_onehot[slice] ? launch_bin_index[slice] : '0);
      launch_line = launch_line | (launch_slice_onehot[slice] ? launch_slice_line[slice] : '0);
    end
    batch_take = launch_slice_onehot;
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

  // Register the hit vector with its slice reduction
  // Both the loaded and the kept values are reduced ahead of the late load select.
  logic               hit_patch;
  logic [ENTRIES-1:0] hit_loaded;
  logic [ENTRIES-1:0] hit_kept;
  logic [SLICES-1:0]  hit_slice_loaded;
  logic [SLICES-1:0]  hit_slice_kept;
  logic [SLICES-1:0]  input_hit_slice;

  assign hit_patch = allocate & same_line;

  always_comb begin
    hit_kept = hit & ~launch_onehot;
    for (int slice = 0; slice < SLICES; slice++) begin
      input_hit_slice[slice] = |input_hit[slice * BINS +: BINS];
      hit_slice_kept[slice] = |hit_kept[slice * BINS +: BINS];
      hit_slice_loaded[slice] = input_hit_slice[slice] | (hit_patch & alloc_slice_onehot[slice]);
    end
    hit_loaded = input_hit | (hit_patch ? alloc_entry_onehot : '0);
  end

  // Load the held message through a clock gate, so that the late accept drives one enable instead of 270 multiplexers
  logic held_clk;

  itq_clock_gate held_gate (
    .clk          (clk),
    .enable       (decide_load),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= input_data;
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      hit <= hit_loaded;
      hit_slice_onehot <= hit_slice_loaded;
      hit_any <= (|input_hit_slice) | hit_patch;
    end else begin
      hit <= hit_kept;
      hit_slice_onehot <= hit_slice_kept;
      hit_any <= |hit_slice_kept;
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

  // Count each pair into its entry a cycle late
  // The accept reaches only the due multiplexers and these flags, and the pair counters follow a cycle later.
  // The due flag allows for the pair still in flight.
  logic [ENTRIES-1:0]      bump_late;
  logic [ENTRIES-1:0][7:0] need_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      bump_late <= '0;
    end else begin
      bump_late <= entry_bump;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      need_now[entry] = (bump_late[entry] & (entry_need[entry] != 8'd0)) ? entry_need[entry] - 8'd1 : entry_need[entry];
      if (~entry_valid[entry]) begin
        due_next[entry] = threshold_one;
      end else if (entry_bump[entry]) begin
        due_next[entry] = (need_now[entry][7:1] == 7'd0) | (entry_age_left[entry] == 8'd0);
      end else begin
        due_next[entry] = (need_now[entry] == 8'd0) | (entry_age_left[entry] == 8'd0);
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
      launch_slice_pointer <= '0;
      launch_bin_pointer <= '0;
    end else begin
      entry_valid <= (entry_valid & ~launch_onehot) | entry_allocate;
      entry_due <= due_next;
      if (allocate) begin
        alloc_pointer <= small_index(alloc_slice_onehot) + 3'd1;
      end
      if (launch_any) begin
        launch_slice_pointer <= small_index(launch_slice_onehot) + 3'd1;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (launch_slice_onehot[slice]) begin
          launch_bin_pointer[slice] <= launch_bin_index[slice] + 3'd1;
        end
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
        if (bump_late[entry] & (entry_need[entry] != 8'd0)) begin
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
    bus_close_bin <= launch_bin;
    bus_close_line <= launch_line;
    bus_rayop_end <= held_end;
    bus_rayop_entry <= held_ray[10:3];
  end

endmodule
