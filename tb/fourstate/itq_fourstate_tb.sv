// Four-state reset check

`timescale 1ns/100fs

module itq_fourstate_tb;

  localparam real CLK_PERIOD_NS = 1.149;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int CHECK_CLK_CYCLES = 120;
  localparam int CONTROLS = 12;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Ports
  logic         pair_valid;
  logic [269:0] pair_data;
  logic         pair_ready;
  logic         desc_req_valid;
  logic [39:0]  desc_req_addr;
  logic         desc_req_ready;
  logic         desc_rsp_valid;
  logic [255:0] desc_rsp_data;
  logic         desc_rsp_ready;
  logic         ray_out_valid;
  logic [291:0] ray_out_data;
  logic         ray_out_ready;
  logic         result_valid;
  logic [121:0] result_data;
  logic         result_ready;
  logic         hit_valid;
  logic [129:0] hit_data;
  logic         hit_ready;
  logic [6:0]   ring_station;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  itq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_ready     (pair_ready),
    .desc_req_valid (desc_req_valid),
    .desc_req_addr  (desc_req_addr),
    .desc_req_ready (desc_req_ready),
    .desc_rsp_valid (desc_rsp_valid),
    .desc_rsp_data  (desc_rsp_data),
    .desc_rsp_ready (desc_rsp_ready),
    .ray_out_valid  (ray_out_valid),
    .ray_out_data   (ray_out_data),
    .ray_out_ready  (ray_out_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_station   (ring_station),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs
  // Bits 6 and 11 (ring_out_valid and scan_out[4]) belong to ring_clk, the others to clk.
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];
  bit                  control_ring [CONTROLS];

  assign control = {scan_out, ring_out_valid, hit_valid, result_ready, ray_out_valid, desc_rsp_ready, desc_req_valid,
                    pair_ready};

  initial begin
    control_name = '{"pair_ready", "desc_req_valid", "desc_rsp_ready", "ray_out_valid", "result_ready", "hit_valid",
                     "ring_out_valid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]"};
    control_ring = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1};
  end

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Sampling state
  bit      core_released;
  bit      ring_released;
  realtime core_release_time;
  realtime ring_release_time;
  bit      known_now [CONTROLS];
  realtime known_from [CONTROLS];
  int      late_unknown [CONTROLS];
  int      samples;
  int      failures;

  // Note when each output last became known
  always @(control) begin
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        known_now[bit_index] = 0;
      end
      else if (!known_now[bit_index]) begin
        known_now[bit_index] = 1;
        known_from[bit_index] = $realtime;
      end
    end
  end

  // Report unknowns at falling edges after the release of each output's domain
  task automatic sample();
    bit      released;
    realtime release_time;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      released = control_ring[bit_index] ? ring_released : core_released;
      release_time = control_ring[bit_index] ? ring_release_time : core_release_time;
      if (released && $isunknown(control[bit_index])) begin
        late_unknown[bit_index] = late_unknown[bit_index] + 1;
        failures = failures + 1;
        if (failures <= 20) begin
          $display("FOURSTATE FAIL %s is %b at %0.3f ns, %0.3f ns after its reset release", control_name[bit_index],
                   control[bit_index], $realtime, $realtime - release_time);
        end
      end
    end
    if (core_released) begin
      samples = samples + 1;
    end
  endtask

  always @(negedge clk) begin
    sample();
  end

  always @(negedge ring_clk) begin
    sample();
  end

  // Stimulus
  initial begin
    core_released = 0;
    ring_released = 0;
    samples = 0;
    failures = 0;
    foreach (late_unknown[bit_index]) begin
      late_unknown[bit_index] = 0;
    end

    // Drive every input, with both resets asserted
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pair_valid = 1'b0;
    pair_data = '0;
    desc_req_ready = 1'b1;
    desc_rsp_valid = 1'b0;
    desc_rsp_data = '0;
    ray_out_ready = 1'b1;
    result_valid = 1'b0;
    result_data = '0;
    hit_ready = 1'b1;
    ring_station = 7'd5;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("fourstate: resets asserted, inputs idle, readies high");

    // Release the ring reset, then the core reset
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_released = 1;
    $display("fourstate: ring_rst_n released at %0.3f ns", ring_release_time);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_released = 1;
    $display("fourstate: rst_n released at %0.3f ns", core_release_time);

    // Run, then step past the last edge so that its sample is counted
    repeat (CHECK_CLK_CYCLES) @(negedge clk);
    #0.001;

    // Summarize
    $display("fourstate: %0d falling edges checked after the core reset release", samples);
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (known_now[bit_index]) begin
        $display("fourstate: %-15s known from %0.3f ns, %0d unknown samples after release", control_name[bit_index],
                 known_from[bit_index], late_unknown[bit_index]);
      end
      else begin
        $display("fourstate: %-15s unknown at the end, %0d unknown samples after release", control_name[bit_index],
                 late_unknown[bit_index]);
      end
    end
    if (pair_ready !== 1'b1) begin
      $display("fourstate: note that pair_ready is %b at the end", pair_ready);
    end
    if (failures > 0) begin
      $display("FOURSTATE FAIL %0d unknown samples of control outputs after reset release", failures);
      $fatal(1, "four-state check failed");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
