// ITQ top-level testbench

`timescale 1ns/1ps

module itq_tb;
  import itq_tb_fp_pkg::*;

  // Run settings
  string       test_name;
  int          seed;
  int          mem_latency;
  int          station_number;
  longint      watchdog_cycles;
  real         period_ns;
  logic [6:0]  station;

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
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_station   (station),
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Link behaviour
  int  pair_gap_percent;
  int  desc_req_stall_percent;
  int  desc_req_stall_burst;
  int  desc_rsp_gap_percent;
  int  ray_out_stall_percent;
  int  result_gap_percent;
  int  hit_stall_percent;
  int  result_delay_min;
  int  result_delay_max;
  int  mem_jitter;
  int  ring_background_percent;
  bit  lower_auto;
  bit  hold_outputs;
  bit  hold_hit;
  bit  special_floats;
  bit  latency_probe;
  bit  ring_manual;
  logic [3:0] generation;

  // Memory model
  logic memory_flush;
  int   memory_requests;
  int   memory_outstanding;
  int   memory_errors;

  assign memory_flush = !rst_n;

  itq_tb_memory memory (
    .clk                   (clk),
    .flush                 (memory_flush),
    .seed                  (64'(seed) ^ 64'h1234),
    .latency               (mem_latency),
    .jitter                (mem_jitter),
    .request_stall_percent (desc_req_stall_percent),
    .request_stall_burst   (desc_req_stall_burst),
    .response_gap_percent  (desc_rsp_gap_percent),
    .generation            (generation),
    .desc_req_valid        (desc_req_valid),
    .desc_req_addr         (desc_req_addr),
    .desc_req_ready        (desc_req_ready),
    .desc_rsp_valid        (desc_rsp_valid),
    .desc_rsp_data         (desc_rsp_data),
    .desc_rsp_ready        (desc_rsp_ready),
    .request_count         (memory_requests),
    .outstanding           (memory_outstanding),
    .error_count           (memory_errors)
  );

  // Random numbers
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Error reporting
  int     error_count;
  longint cycle;

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 30) begin
      $display("ERROR: cycle %0d %s", cycle, message);
    end
  endfunction

  // Cycle count and watchdog
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Clocks
  initial begin
    period_ns = 1.149;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    #3.7;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Ray state
  bit           ray_busy [2048];
  bit           ray_open [2048];
  bit           ray_ended [2048];
  int           ray_pairs [2048];
  int           ray_results [2048];
  logic         ray_hit [2048];
  logic [31:0]  ray_t [2048];
  logic [31:0]  ray_primitive [2048];
  logic [13:0]  ray_instance [2048];
  logic [31:0]  ray_bary [2048];
  longint       ray_last_result [2048];
  logic [288:0] ray_expect [2048][$];
  int           busy_count;

  // Totals since the last core reset
  int          pairs_accepted;
  int          ends_accepted;
  int          hits_accepted;
  int          results_accepted;
  int          rays_transformed;
  logic [2:0]  expected_status;
  int          latency_worst;
  int          latency_samples;

  function automatic void open_ray(int id);
    ray_open[id] = 1;
    ray_ended[id] = 0;
    ray_pairs[id] = 0;
    ray_results[id] = 0;
    ray_hit[id] = 0;
    ray_t[id] = 0;
    ray_primitive[id] = 0;
    ray_instance[id] = 0;
    ray_bary[id] = 0;
    ray_expect[id].delete();
  endfunction

  // Record a pair or ray end taken at the pair port
  function automatic void accept_pair(logic [269:0] word);
    int id;
    logic [33:0] line;
    id = int'(word[268:258]);
    line = word[257:224];
    if (!ray_open[id]) begin
      open_ray(id);
    end
    if (ray_ended[id]) begin
      fail($sformatf("bench sent traffic for ray %0d after its end", id));
    end
    if (word[269]) begin
      ray_ended[id] = 1;
      ends_accepted = ends_accepted + 1;
    end
    else begin
      ray_pairs[id] = ray_pairs[id] + 1;
      pairs_accepted = pairs_accepted + 1;
      if (ray_pairs[id] > 255) begin
        expected_status[0] = 1;
      end
      ray_expect[id].push_back(transform_pair(word, descriptor_instance(line), descriptor_root(line)));
    end
  endfunction

  // Apply the merge rule to a result taken at the result port
  function automatic void accept_result(logic [121:0] result);
    int id;
    logic [31:0] t;
    logic [31:0] key;
    logic [13:0] instance_id;
    logic [31:0] prim_id;
    id = int'(result[121:111]);
    t = result[95:64];
    instance_id = result[109:96];
    prim_id = result[63:32];
    results_accepted = results_accepted + 1;
    if (!ray_open[id]) begin
      expected_status[1] = 1;
      return;
    end
    ray_results[id] = ray_results[id] + 1;
    ray_last_result[id] = cycle;
    if (ray_results[id] > ray_pairs[id]) begin
      fail($sformatf("bench sent more results than pairs for ray %0d", id));
    end
    if (!result[110]) begin
      return;
    end
    if ((t[31] && t != NEGATIVE_ZERO) || (t[30:23] == 8'hFF && t[22:0] != 0)) begin
      expected_status[2] = 1;
      return;
    end
    key = (t == NEGATIVE_ZERO) ? 32'd0 : t;
    if (!ray_hit[id] || {key, prim_id, instance_id} < {ray_t[id], ray_primitive[id], ray_instance[id]}) begin
      ray_hit[id] = 1;
      ray_t[id] = key;
      ray_primitive[id] = prim_id;
      ray_instance[id] = instance_id;
      ray_bary[id] = result[31:0];
    end
  endfunction

  // Compare a final hit with the merged record
  function automatic void accept_hit(logic [129:0] hit);
    int id;
    logic [129:0] expected;
    id = int'(hit[129:119]);
    if (!ray_open[id]) begin
      fail($sformatf("final hit for ray %0d, which is not in flight: %h", id, hit));
      return;
    end
    if (!ray_ended[id] || ray_results[id] != ray_pairs[id] || ray_expect[id].size() != 0) begin
      fail($sformatf("early final hit for ray %0d (end %0d, pairs %0d, results %0d, untransformed %0d)", id,
                     ray_ended[id], ray_pairs[id], ray_results[id], ray_expect[id].size()));
    end
    expected = 0;
    expected[129:119] = 11'(id);
    expected[118:111] = (ray_pairs[id] > 255) ? 8'd255 : 8'(ray_pairs[id]);
    if (ray_hit[id]) begin
      expected[110] = 1;
      expected[109:96] = ray_instance[id];
      expected[95:64] = ray_t[id];
      expected[63:32] = ray_primitive[id];
      expected[31:0] = ray_bary[id];
    end
    if (hit !== expected) begin
      fail($sformatf("hit_data for ray %0d is %h, expected %h", id, hit, expected));
    end
    if (latency_probe) begin
      latency_samples = latency_samples + 1;
      if (int'(cycle - ray_last_result[id]) > latency_worst) begin
        latency_worst = int'(cycle - ray_last_result[id]);
      end
    end
    ray_open[id] = 0;
    hits_accepted = hits_accepted + 1;
    if (ray_busy[id]) begin
      ray_busy[id] = 0;
      busy_count = busy_count - 1;
    end
  endfunction

  // Upper tree driver
  logic [269:0] pair_queue [$];

  always @(posedge clk) begin
    bit presenting;
    presenting = pair_valid;
    if (pair_valid && pair_ready) begin
      accept_pair(pair_data);
      presenting = 0;
    end
    if (!presenting) begin
      if (pair_queue.size() > 0 && !chance(pair_gap_percent)) begin
        pair_valid <= 1;
        pair_data <= pair_queue.pop_front();
      end
      else begin
        pair_valid <= 0;
      end
    end
  end

  // Lower tree model
  typedef struct packed {
    logic [121:0] data;
    logic [63:0]  due;
  } result_entry_t;

  result_entry_t result_list [$];
  logic [291:0]  captured [$];
  int            lane_count [8];

  function automatic logic [31:0] random_t();
    case (random_below(10))
      0: return 32'd0;
      1: return NEGATIVE_ZERO;
      2: return 32'h3F800000;
      3: return 32'h3F800001;
      4: return 32'h3FC00000;
      5: return 32'h40000000;
      6: return 32'h7F800000;
      default: return {1'b0, 8'(random_range(100, 140)), 23'(random32())};
    endcase
  endfunction

  // Results with the same key carry the same barycentrics, so the merge is order free
  function automatic logic [121:0] random_result(int id, logic [13:0] instance_id);
    logic [31:0] t;
    logic [31:0] prim_id;
    logic [13:0] hit_instance;
    logic [63:0] hash;
    logic [31:0] key;
    if (!chance(55)) begin
      return {11'(id), 1'b0, 14'(random32()), random32(), random32(), random32()};
    end
    t = random_t();
    prim_id = chance(70) ? 32'(random_below(4)) : random32();
    hit_instance = chance(80) ? instance_id : 14'(random_below(4));
    key = (t == NEGATIVE_ZERO) ? 32'd0 : t;
    hash = mix64({key, prim_id} ^ {50'd0, hit_instance});
    return {11'(id), 1'b1, hit_instance, t, prim_id, hash[31:0]};
  endfunction

  task automatic send_result(logic [121:0] result, int delay);
    result_list.push_back('{data: result, due: 64'(cycle + delay)});
  endtask

  always @(posedge clk) begin
    int id;
    int found;
    if (ray_out_valid && ray_out_ready) begin
      id = int'(ray_out_data[288:278]);
      lane_count[ray_out_data[291:289]] = lane_count[ray_out_data[291:289]] + 1;
      found = -1;
      if (ray_open[id]) begin
        foreach (ray_expect[id][index]) begin
          if (found < 0 && ray_expect[id][index] == ray_out_data[288:0]) begin
            found = index;
          end
        end
      end
      if (found < 0) begin
        if (ray_open[id] && ray_expect[id].size() > 0) begin
          fail($sformatf("ray_out_data %h matches no pair of ray %0d, first expected %h", ray_out_data, id,
                         ray_expect[id][0]));
        end
        else begin
          fail($sformatf("unexpected ray_out_data %h for ray %0d", ray_out_data, id));
        end
      end
      else begin
        ray_expect[id].delete(found);
        rays_transformed = rays_transformed + 1;
        if (lower_auto) begin
          send_result(random_result(id, ray_out_data[277:264]), random_range(result_delay_min, result_delay_max));
        end
        else begin
          captured.push_back(ray_out_data);
        end
      end
    end
    ray_out_ready <= !(hold_outputs || !rst_n) && !chance(ray_out_stall_percent);
  end

  always @(posedge clk) begin
    bit presenting;
    int pick;
    presenting = result_valid;
    if (result_valid && result_ready) begin
      accept_result(result_data);
      presenting = 0;
    end
    if (!presenting) begin
      pick = -1;
      foreach (result_list[index]) begin
        if (pick < 0 && result_list[index].due <= 64'(cycle)) begin
          pick = index;
        end
      end
      if (pick >= 0 && !chance(result_gap_percent)) begin
        result_valid <= 1;
        result_data <= result_list[pick].data;
        result_list.delete(pick);
      end
      else begin
        result_valid <= 0;
      end
    end
  end

  // Hit port
  always @(posedge clk) begin
    if (hit_valid && hit_ready) begin
      accept_hit(hit_data);
    end
    hit_ready <= !(hold_outputs || hold_hit || !rst_n) && !chance(hit_stall_percent);
  end

  // Port rules
  logic         last_desc_req_valid;
  logic         last_desc_req_taken;
  logic [39:0]  last_desc_req_addr;
  logic         last_ray_out_valid;
  logic         last_ray_out_taken;
  logic [291:0] last_ray_out_data;
  logic         last_hit_valid;
  logic         last_hit_taken;
  logic [129:0] last_hit_data;
  int           reset_low_edges;
  int           reset_high_edges;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      reset_high_edges = 0;
    end
    else begin
      reset_low_edges = 0;
      reset_high_edges = reset_high_edges + 1;
    end

    // Check quiet ports during reset
    if (reset_low_edges >= 2 && (pair_ready || desc_req_valid || desc_rsp_ready || ray_out_valid || result_ready ||
                                 hit_valid)) begin
      fail("a valid or ready is high during core reset");
    end
    if (reset_high_edges >= 1 && reset_high_edges <= 3 && pair_ready) begin
      fail($sformatf("pair_ready high %0d cycles after core reset", reset_high_edges));
    end

    // Check held valids
    if (rst_n && reset_high_edges > 1) begin
      if (last_desc_req_valid && !last_desc_req_taken && (!desc_req_valid || desc_req_addr != last_desc_req_addr)) begin
        fail("desc_req_valid dropped or desc_req_addr changed before acceptance");
      end
      if (last_ray_out_valid && !last_ray_out_taken && (!ray_out_valid || ray_out_data != last_ray_out_data)) begin
        fail("ray_out_valid dropped or ray_out_data changed before acceptance");
      end
      if (last_hit_valid && !last_hit_taken && (!hit_valid || hit_data != last_hit_data)) begin
        fail("hit_valid dropped or hit_data changed before acceptance");
      end
    end
    last_desc_req_valid = desc_req_valid && rst_n;
    last_desc_req_taken = desc_req_ready;
    last_desc_req_addr = desc_req_addr;
    last_ray_out_valid = ray_out_valid && rst_n;
    last_ray_out_taken = ray_out_ready;
    last_ray_out_data = ray_out_data;
    last_hit_valid = hit_valid && rst_n;
    last_hit_taken = hit_ready;
    last_hit_data = hit_data;
  end

  // Ring master and checker
  logic [47:0] ring_requests [$];
  int          ring_responses;
  logic [47:0] ring_last_response;
  logic        ring_sampled_valid;
  logic [47:0] ring_sampled_data;
  logic        ring_sampled_refused;
  int          ring_high_edges;
  logic [31:0] model_control;
  logic [31:0] model_fill;
  logic [31:0] model_age;
  longint      ring_cycle;

  function automatic logic [31:0] stored_limit(logic [31:0] data);
    return (data[7:0] == 0) ? 32'd1 : {24'd0, data[7:0]};
  endfunction

  function automatic void check_ring_output();
    logic [1:0] op;
    logic [6:0] address;
    bit expect_valid;
    bit served;
    expect_valid = ring_sampled_valid && !ring_sampled_refused;
    op = ring_sampled_data[47:46];
    address = ring_sampled_data[38:32];
    served = expect_valid && ring_sampled_data[45:39] == station && !op[1];
    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid is %b, expected %b (packet %h, refused %0d)", ring_out_valid, expect_valid,
                     ring_sampled_data, ring_sampled_refused));
      return;
    end
    if (!expect_valid) begin
      return;
    end
    if (!served) begin
      if (ring_out_data !== ring_sampled_data) begin
        fail($sformatf("ring packet %h forwarded as %h", ring_sampled_data, ring_out_data));
      end
      return;
    end
    if (ring_out_data[47:32] !== {op + 2'd2, station, address}) begin
      fail($sformatf("ring response %h to packet %h has a wrong header", ring_out_data, ring_sampled_data));
    end
    ring_last_response = ring_out_data;
    ring_responses = ring_responses + 1;
    if (op == 0) begin
      case (address)
        7'h00: begin
          if (ring_out_data[31:0] !== model_control) begin
            fail($sformatf("CONTROL reads %h, expected %h", ring_out_data[31:0], model_control));
          end
        end
        7'h01: begin
          if (ring_out_data[31:0] !== model_fill && !(model_fill > 128 && ring_out_data[31:0] == 128)) begin
            fail($sformatf("FILL_THRESHOLD reads %h, expected %h", ring_out_data[31:0], model_fill));
          end
        end
        7'h02: begin
          if (ring_out_data[31:0] !== model_age) begin
            fail($sformatf("AGE_LIMIT reads %h, expected %h", ring_out_data[31:0], model_age));
          end
        end
        7'h03, 7'h04, 7'h05, 7'h06: begin
        end
        default: begin
          if (ring_out_data[31:0] !== 0) begin
            fail($sformatf("unmapped ring address %h reads %h", address, ring_out_data[31:0]));
          end
        end
      endcase
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [6:0] other;
    ring_cycle = ring_cycle + 1;

    // Check the packet sampled at the previous edge; at the first edge there is none yet
    if (ring_cycle > 1) begin
      check_ring_output();
    end

    // Sample this edge
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      model_control = 1;
      model_fill = 32;
      model_age = 64;
    end
    else if (ring_high_edges < 3) begin
      ring_high_edges = ring_high_edges + 1;
    end
    ring_sampled_valid = ring_in_valid;
    ring_sampled_data = ring_in_data;
    ring_sampled_refused = ring_high_edges <= 2;
    if (ring_in_valid && !ring_sampled_refused && ring_in_data[45:39] == station && ring_in_data[47:46] == 2'd1) begin
      case (ring_in_data[38:32])
        7'h00: model_control = {31'd0, ring_in_data[0]};
        7'h01: model_fill = stored_limit(ring_in_data[31:0]);
        7'h02: model_age = stored_limit(ring_in_data[31:0]);
        default: begin
        end
      endcase
    end

    // Drive the next packet
    if (!ring_manual) begin
      if (ring_requests.size() > 0 && ring_high_edges >= 2) begin
        ring_in_valid <= 1;
        ring_in_data <= ring_requests.pop_front();
      end
      else if (chance(ring_background_percent)) begin
        other = 7'(random32());
        if (other == station) begin
          other = other + 7'd1;
        end
        ring_in_valid <= 1;
        if (chance(20)) begin
          ring_in_data <= {1'b1, 1'(random32()), station, 7'(random32()), random32()};
        end
        else begin
          ring_in_data <= {2'(random32()), other, 7'(random32()), random32()};
        end
      end
      else begin
        ring_in_valid <= 0;
        ring_in_data <= 48'({random32(), random32()});
      end
    end
  end

  task automatic ring_transfer(input logic [1:0] op, input logic [6:0] address, input logic [31:0] data,
                               output logic [47:0] response);
    int count_before;
    count_before = ring_responses;
    ring_requests.push_back({op, station, address, data});
    while (ring_responses == count_before) begin
      @(negedge ring_clk);
    end
    response = ring_last_response;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [47:0] response;
    ring_transfer(2'd1, address, data, response);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] response;
    ring_transfer(2'd0, address, 32'd0, response);
    data = response[31:0];
  endtask

  // Poll a mirrored register, which can lag the core by a few ring cycles
  task automatic ring_expect(input logic [6:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    data = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_read(address, data);
      if (data == value) begin
        return;
      end
    end
    fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, data, data, value, value));
  endtask

  // Configure over the ring and let the word reach the core
  task automatic configure(input int fill, input int age);
    ring_write(7'h01, 32'(fill));
    ring_write(7'h02, 32'(age));
    repeat (30) @(negedge ring_clk);
  endtask

  // Traffic helpers
  function automatic logic [33:0] line_of(int index);
    return {generation, 30'(index) * 30'h2545F491 ^ 30'h15A3C};
  endfunction

  function automatic logic [31:0] ray_float();
    return float_from_hash({random32(), random32()}, !special_floats);
  endfunction

  function automatic logic [269:0] make_pair(int id, logic [33:0] line);
    return {1'b0, 11'(id), line, random32(), ray_float(), ray_float(), ray_float(), ray_float(), ray_float(),
            ray_float()};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic claim_ray(int id);
    while (ray_busy[id]) begin
      @(negedge clk);
    end
    ray_busy[id] = 1;
    busy_count = busy_count + 1;
  endtask

  task automatic queue_word(logic [269:0] word);
    while (pair_queue.size() >= 4) begin
      @(negedge clk);
    end
    pair_queue.push_back(word);
  endtask

  task automatic queue_pair(int id, logic [33:0] line);
    queue_word(make_pair(id, line));
  endtask

  task automatic queue_end(int id);
      queue_word({1'b1, 11'(id), 258'({random32(), random32(), random32(), random32(), random32(), random32(),
                                     random32(), random32(), random32()})});
  endtask

  // Random traffic settings
  int traffic_rays;
  int traffic_concurrent;
  int traffic_pairs_min;
  int traffic_pairs_max;
  int traffic_long_percent;
  int traffic_lines;
  int traffic_id_base;
  int traffic_id_count;
  bit traffic_consecutive;
  bit traffic_sweep;
  bit traffic_stop;

  task automatic run_traffic();
    int active_id [$];
    int active_left [$];
    int active_sent [$];
    int started;
    int next_id;
    int slot;
    int id;
    int count;
    started = 0;
    next_id = 0;
    while ((started < traffic_rays || active_id.size() > 0) && !traffic_stop) begin
      if (active_id.size() < traffic_concurrent && started < traffic_rays) begin
        if (traffic_consecutive) begin
          id = traffic_id_base + next_id;
          next_id = (next_id + 1) % traffic_id_count;
        end
        else begin
          id = traffic_id_base + random_below(traffic_id_count);
          for (int step = 0; step < traffic_id_count && ray_busy[id]; step++) begin
            id = traffic_id_base + (id - traffic_id_base + 1) % traffic_id_count;
          end
        end
        claim_ray(id);
        count = random_range(traffic_pairs_min, traffic_pairs_max);
        if (chance(traffic_long_percent)) begin
          count = random_range(20, 80);
        end
        active_id.push_back(id);
        active_left.push_back(count);
        active_sent.push_back(0);
        started = started + 1;
      end
      else begin
        slot = random_below(active_id.size());
        if (active_left[slot] > 0) begin
          if (traffic_sweep) begin
            queue_pair(active_id[slot], line_of(active_sent[slot] % traffic_lines));
          end
          else begin
            queue_pair(active_id[slot], line_of(random_below(traffic_lines)));
          end
          active_left[slot] = active_left[slot] - 1;
          active_sent[slot] = active_sent[slot] + 1;
        end
        else begin
          queue_end(active_id[slot]);
          active_id.delete(slot);
          active_left.delete(slot);
          active_sent.delete(slot);
        end
      end
    end
  endtask

  function automatic void traffic_defaults();
    traffic_rays = 200;
    traffic_concurrent = 8;
    traffic_pairs_min = 0;
    traffic_pairs_max = 6;
    traffic_long_percent = 5;
    traffic_lines = 24;
    traffic_id_base = 0;
    traffic_id_count = 2048;
    traffic_consecutive = 0;
    traffic_sweep = 0;
    traffic_stop = 0;
  endfunction

  function automatic void set_stalls(int percent);
    pair_gap_percent = percent;
    desc_req_stall_percent = percent;
    desc_rsp_gap_percent = percent;
    ray_out_stall_percent = percent;
    result_gap_percent = percent;
    hit_stall_percent = percent;
  endfunction

  // Wait until every ray is done and the block is quiet
  task automatic drain(string phase);
    longint start;
    start = cycle;
    while (busy_count > 0 || pair_queue.size() > 0 || result_list.size() > 0 || pair_valid || result_valid) begin
      wait_cycles(50);
      if ((cycle - start) % 5000 < 50) begin
        $display("progress: %s draining, cycle %0d, %0d rays in flight", phase, cycle, busy_count);
      end

      // Stop early once a phase is stuck, because a lost or mismatched ray never drains
      if (cycle - start > 40000 || (error_count > 0 && cycle - start > 5000)) begin
        fail($sformatf("%s did not drain, %0d rays in flight", phase, busy_count));
        finish_run();
      end
    end
    wait_cycles(200);
    if (captured.size() > 0) begin
      fail($sformatf("%0d transformed rays left unanswered", captured.size()));
    end
    if (memory_outstanding != 0) begin
      fail($sformatf("%0d descriptor requests left unanswered", memory_outstanding));
    end
    $display("progress: %s drained at cycle %0d", phase, cycle);
  endtask

  // Read a register of the idle block several times, every read must give the same value
  task automatic ring_steady(input logic [6:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    ring_expect(address, value, name);
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_read(address, data);
      if (data != value) begin
        fail($sformatf("%s of the idle block reads %0d (%h) after %0d (%h)", name, data, data, value, value));
      end
    end
  endtask

  // Compare the counters and status with the bench's own totals
  task automatic check_registers();
    ring_steady(7'h04, 32'(pairs_accepted), "PAIR_COUNT");
    ring_steady(7'h05, 32'(memory_requests), "BATCH_COUNT");
    ring_steady(7'h06, 32'(hits_accepted), "HIT_COUNT");
    ring_steady(7'h03, 32'(expected_status), "ERROR_STATUS");
    $display("progress: registers checked (pairs %0d, batches %0d, hits %0d, status %b)", pairs_accepted,
             memory_requests, hits_accepted, expected_status);
  endtask

  function automatic void clear_totals();
    pairs_accepted = 0;
    ends_accepted = 0;
    hits_accepted = 0;
    results_accepted = 0;
    rays_transformed = 0;
    expected_status = 0;
    busy_count = 0;
    for (int id = 0; id < 2048; id++) begin
      ray_busy[id] = 0;
      ray_open[id] = 0;
      ray_expect[id].delete();
    end
    pair_queue.delete();
    result_list.delete();
    captured.delete();
  endfunction

  // Directed ray: send pairs and an end, then collect the transformed rays
  task automatic directed_ray(input int id, input int pairs, input int line_base, output logic [291:0] outputs [$]);
    claim_ray(id);
    for (int index = 0; index < pairs; index++) begin
      queue_pair(id, line_of(line_base + index));
    end
    queue_end(id);
    outputs.delete();
    while (outputs.size() < pairs) begin
      @(negedge clk);
      foreach (captured[index]) begin
        if (int'(captured[index][288:278]) == id) begin
          outputs.push_back(captured[index]);
          captured.delete(index);
          break;
        end
      end
    end
  endtask

  function automatic logic [121:0] hit_result(logic [291:0] ray, logic [31:0] t, logic [31:0] prim_id,
                                             logic [13:0] instance_id, logic [31:0] bary);
    return {ray[288:278], 1'b1, instance_id, t, prim_id, bary};
  endfunction

  function automatic logic [121:0] miss_result(logic [291:0] ray);
    return {ray[288:278], 1'b0, 14'(random32()), random32(), random32(), random32()};
  endfunction

  // Send results one after another and wait for the final hit
  task automatic finish_ray(input int id, input logic [121:0] results [$]);
    for (int index = 0; index < results.size(); index++) begin
      send_result(results[index], index * 3);
    end
    while (ray_busy[id]) begin
      @(negedge clk);
    end
  endtask

  // Directed merge cases
  task automatic test_basic();
    logic [291:0] rays [$];
    logic [121:0] results [$];
    int line;
    configure(1, 4);
    set_stalls(0);
    lower_auto = 0;
    line = 0;
    special_floats = 1;

    $display("progress: basic, miss after hit and miss before hit");
    directed_ray(9, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], 32'h40000000, 5, 3, 32'h11112222), miss_result(rays[1])};
    finish_ray(9, results);
    directed_ray(10, 2, line, rays);
    line = line + 2;
    results = '{miss_result(rays[0]), hit_result(rays[1], 32'h40000000, 5, 3, 32'h33334444)};
    finish_ray(10, results);

    $display("progress: basic, signed zero distances");
    directed_ray(11, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], NEGATIVE_ZERO, 7, 1, 32'hAAAA0001), hit_result(rays[1], 32'd0, 3, 1, 32'hAAAA0002)};
    finish_ray(11, results);
    directed_ray(12, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], 32'd0, 3, 1, 32'hBBBB0001), hit_result(rays[1], NEGATIVE_ZERO, 7, 1, 32'hBBBB0002)};
    finish_ray(12, results);
    directed_ray(13, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], NEGATIVE_ZERO, 2, 1, 32'hCCCC0001), hit_result(rays[1], 32'd0, 9, 1, 32'hCCCC0002)};
    finish_ray(13, results);
    directed_ray(14, 1, line, rays);
    line = line + 1;
    results = '{hit_result(rays[0], NEGATIVE_ZERO, 4, 2, 32'hDDDD0001)};
    finish_ray(14, results);

    $display("progress: basic, malformed distances");
    directed_ray(15, 3, line, rays);
    line = line + 3;
    results = '{hit_result(rays[0], 32'h7FC00001, 1, 1, 1), hit_result(rays[1], 32'h3F800000, 6, 1, 2),
                hit_result(rays[2], 32'hBF800000, 0, 0, 3)};
    finish_ray(15, results);
    directed_ray(16, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], 32'h7F800001, 1, 1, 1), hit_result(rays[1], 32'h80000001, 1, 1, 2)};
    finish_ray(16, results);

    $display("progress: basic, ties on distance and prim_id");
    directed_ray(17, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], 32'h3FC00000, 9, 5, 32'h1), hit_result(rays[1], 32'h3FC00000, 4, 5, 32'h2)};
    finish_ray(17, results);
    directed_ray(18, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], 32'h3FC00000, 4, 20, 32'h3), hit_result(rays[1], 32'h3FC00000, 4, 10, 32'h4)};
    finish_ray(18, results);
    directed_ray(19, 2, line, rays);
    line = line + 2;
    results = '{hit_result(rays[0], 32'h3FC00000, 4, 10, 32'h5), hit_result(rays[1], 32'h3FC00000, 4, 20, 32'h6)};
    finish_ray(19, results);
    directed_ray(20, 3, line, rays);
    line = line + 3;
    results = '{hit_result(rays[0], 32'h7F800000, 0, 0, 32'h7), hit_result(rays[1], 32'h3F800000, 8, 8, 32'h8),
                hit_result(rays[2], 32'h3F800000, 8, 8, 32'h9)};
    finish_ray(20, results);

    $display("progress: basic, rays without pairs");
    for (int id = 100; id < 116; id++) begin
      claim_ray(id);
      queue_end(id);
    end
    while (busy_count > 0) begin
      @(negedge clk);
    end

    $display("progress: basic, result for an idle ray");
    send_result({11'd300, 1'b1, 14'd3, 32'h3F800000, 32'd3, 32'd3}, 0);
    wait_cycles(40);
    directed_ray(300, 1, line, rays);
    line = line + 1;
    results = '{hit_result(rays[0], 32'h40400000, 2, 2, 32'h12345678)};
    finish_ray(300, results);

    $display("progress: basic, random results");
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 80;
    traffic_defaults();
    traffic_rays = 60;
    traffic_lines = 8;
    run_traffic();
    drain("basic random");

    $display("progress: basic, pair count overflow");
    claim_ray(77);
    for (int index = 0; index < 200; index++) begin
      queue_pair(77, line_of(index % 8));
    end
    while (ray_results[77] < 200) begin
      wait_cycles(10);
    end
    for (int index = 0; index < 56; index++) begin
      queue_pair(77, line_of(index % 8));
    end
    queue_end(77);
    drain("overflow");

    check_registers();
    ring_write(7'h03, 32'h2);
    expected_status[1] = 0;
    ring_expect(7'h03, 32'(expected_status), "ERROR_STATUS after clearing IDLE_RESULT");
    ring_write(7'h03, 32'h7);
    expected_status = 0;
    ring_expect(7'h03, 0, "ERROR_STATUS after clearing all");
  endtask

  // Random traffic with stalls on every link
  task automatic test_stalls();
    configure(random_range(1, 40), random_range(1, 8));
    set_stalls(30);
    mem_jitter = 30;
    special_floats = 1;
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 200;
    traffic_defaults();
    traffic_rays = 400;
    traffic_concurrent = 12;
    traffic_pairs_max = 8;
    traffic_lines = 40;
    run_traffic();
    drain("stalls");
    check_registers();
  endtask

  // Throughput with 16 busy instances
  task automatic test_workload();
    int start_pairs;
    int window;
    set_stalls(0);
    lower_auto = 1;
    result_delay_min = 10;
    result_delay_max = 60;
    traffic_defaults();
    traffic_rays = 700;
    traffic_concurrent = 1;
    traffic_pairs_min = 16;
    traffic_pairs_max = 16;
    traffic_long_percent = 0;
    traffic_lines = 16;
    traffic_consecutive = 1;
    traffic_sweep = 1;
    window = 8000;
    // Count transformed rays, because the queues can take pairs faster than the slices while they fill
    fork
      run_traffic();
      begin
        wait_cycles(2500);
        start_pairs = rays_transformed;
        wait_cycles(window);
        $display("FIGURE pairs_per_kcycle %0d", (rays_transformed - start_pairs) * 1000 / window);
        if ((rays_transformed - start_pairs) * 1000 / window < 850) begin
          fail($sformatf("the workload reaches %0d pairs per thousand cycles, goal 850",
                         (rays_transformed - start_pairs) * 1000 / window));
        end
      end
    join
    drain("workload");
    check_registers();
  endtask

  // Last result to final hit without contention
  task automatic test_latency();
    logic [291:0] rays [$];
    logic [121:0] results [$];
    configure(1, 4);
    set_stalls(0);
    lower_auto = 0;
    for (int slice = 0; slice < 8; slice++) begin
      directed_ray(64 + slice, 1, slice, rays);
      wait_cycles(60);
      latency_probe = 1;
      results = '{hit_result(rays[0], 32'h3F800000, slice, 1, 32'h5)};
      finish_ray(64 + slice, results);
      latency_probe = 0;
    end
    $display("FIGURE result_to_hit_cycles %0d", latency_worst);
    if (latency_worst > 10) begin
      fail($sformatf("last result to final hit takes %0d cycles, limit 10", latency_worst));
    end
    drain("latency");
    check_registers();
  endtask

  // Final hits of every slice while hit_ready is low
  task automatic test_hitstall();
    logic [291:0] rays [$];
    logic [291:0] held [$];
    int hits_before;
    configure(1, 2);
    set_stalls(0);
    lower_auto = 0;

    // Stall slice 3 alone with more results than it has slots
    for (int index = 0; index < 6; index++) begin
      directed_ray(8 * index + 3, 2, 2 * index, rays);
      foreach (rays[ray]) begin
        held.push_back(rays[ray]);
      end
    end
    hold_hit = 1;
    for (int index = 0; index < 40; index++) begin
      claim_ray(8 * (index + 10) + 3);
      pair_queue.push_back({1'b1, 11'(8 * (index + 10) + 3), 258'(0)});
    end
    foreach (held[index]) begin
      send_result(random_result(int'(held[index][288:278]), held[index][277:264]), index);
    end
    wait_cycles(400);
    if (hits_accepted != 0) begin
      fail("final hits were accepted while hit_ready was low");
    end
    hold_hit = 0;
    drain("hitstall one slice");

    // Collect the transformed pairs of six rays in every slice
    for (int index = 0; index < 6; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        claim_ray(8 * index + slice);
        queue_pair(8 * index + slice, line_of(2 * index));
        queue_pair(8 * index + slice, line_of(2 * index + 1));
        queue_end(8 * index + slice);
      end
    end
    while (captured.size() < 96) begin
      @(negedge clk);
    end

    // Fill every slice's final-hit path, then its INC/END and result slots
    $display("progress: hitstall, hit_ready held low");
    hold_hit = 1;
    for (int index = 0; index < 40; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        claim_ray(8 * (index + 10) + slice);
        pair_queue.push_back({1'b1, 11'(8 * (index + 10) + slice), 258'(0)});
      end
    end
    foreach (captured[index]) begin
      send_result(random_result(int'(captured[index][288:278]), captured[index][277:264]), index);
    end
    captured.delete();
    hits_before = hits_accepted;
    wait_cycles(600);
    if (hits_accepted != hits_before) begin
      fail("final hits were accepted while hit_ready was low");
    end

    // Expect every held final hit soon after the release
    hold_hit = 0;
    for (int step = 0; step < 3000 && busy_count > 0; step++) begin
      @(negedge clk);
    end
    if (busy_count > 0) begin
      fail($sformatf("%0d final hits missing after the hit stall", busy_count));
      finish_run();
    end
    drain("hitstall");
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 30;
    hit_stall_percent = 60;
    traffic_defaults();
    traffic_rays = 100;
    traffic_id_base = 0;
    traffic_pairs_max = 2;
    run_traffic();
    drain("hitstall random");
    check_registers();
  endtask

  // One-pair batches
  task automatic test_smallbatch();
    int start_pairs;
    int window;
    configure(1, 64);
    set_stalls(0);
    lower_auto = 1;
    result_delay_min = 5;
    result_delay_max = 40;
    traffic_defaults();
    traffic_rays = 500;
    traffic_concurrent = 16;
    traffic_pairs_min = 1;
    traffic_pairs_max = 3;
    traffic_long_percent = 0;
    traffic_lines = 64;
    window = 4000;
    fork
      run_traffic();
      begin
        wait_cycles(1000);
        start_pairs = pairs_accepted;
        wait_cycles(window);
        $display("FIGURE smallbatch_pairs_per_kcycle %0d", (pairs_accepted - start_pairs) * 1000 / window);
      end
    join
    drain("smallbatch");

    // Give every slice a few one-pair batches while desc_req_ready is held low
    // The first slice to request fills the port register and queues no second request behind it. A
    // second round of 20 lines starts four slices further on, so every slice queues one in some round.
    $display("progress: smallbatch, descriptor requests behind a held port");
    for (int round = 0; round < 2; round++) begin
      desc_req_stall_percent = 100;
      for (int index = 0; index < 20; index++) begin
        claim_ray(1500 + index);
        queue_pair(1500 + index, line_of(200 + 20 * round + index));
        queue_end(1500 + index);
      end
      wait_cycles(300);
      desc_req_stall_percent = 0;
      drain("smallbatch held port");
    end

    // Stall descriptor requests for long runs, so that slices queue a second request behind a held one
    $display("progress: smallbatch, long descriptor request stalls");
    desc_req_stall_percent = 4;
    desc_req_stall_burst = 100;
    traffic_defaults();
    traffic_rays = 300;
    traffic_concurrent = 16;
    traffic_pairs_min = 1;
    traffic_pairs_max = 3;
    traffic_long_percent = 0;
    traffic_lines = 64;
    run_traffic();
    drain("smallbatch stalls");
    desc_req_stall_burst = 0;
    check_registers();
  endtask

  // Bins closing and reopening in one slice
  task automatic test_reopen();
    int requests;
    int fill_levels [2] = '{4, 7};
    configure(2, 1);
    set_stalls(0);
    ray_out_stall_percent = 10;
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 50;
    for (int lines = 1; lines <= 2; lines++) begin
      traffic_defaults();
      traffic_rays = 150;
      traffic_concurrent = 4;
      traffic_pairs_min = 1;
      traffic_pairs_max = 5;
      traffic_long_percent = 0;
      traffic_lines = lines;
      run_traffic();
      drain("reopen");
    end
    check_registers();

    // Open a bin in every directory entry and give each line exactly FILL_THRESHOLD pairs
    // AGE_LIMIT is at its maximum, so every bin closes by fill with all of its pairs and no line reopens. A threshold
    // of 7 is run as well, because with 4 a count-down that goes wrong in bit 2 still reaches zero at the fourth pair.
    foreach (fill_levels[level]) begin
      $display("progress: reopen, every entry closed by fill at FILL_THRESHOLD %0d", fill_levels[level]);
      configure(fill_levels[level], 255);
      requests = memory_requests;
      for (int round = 0; round < fill_levels[level]; round++) begin
        for (int line = 0; line < 64; line++) begin
          if (round == 0) begin
            claim_ray(1000 + line);
          end
          queue_pair(1000 + line, line_of(100 + line));
        end
      end
      for (int line = 0; line < 64; line++) begin
        queue_end(1000 + line);
      end
      drain("reopen full directory");
      if (memory_requests - requests != 64) begin
        fail($sformatf("64 lines of %0d pairs with FILL_THRESHOLD %0d made %0d batches", fill_levels[level],
                       fill_levels[level], memory_requests - requests));
      end
      check_registers();
    end

    // Fill every slice's bin queue while ray_out_ready is held low, then let it drain
    // One line with FILL_THRESHOLD 128 puts a full bin in each slice in turn, so the port blocks only once
    // every queue is full.
    $display("progress: reopen, every bin queue full");
    configure(128, 255);
    ray_out_stall_percent = 100;
    traffic_defaults();
    traffic_rays = 16;
    traffic_concurrent = 16;
    traffic_pairs_min = 70;
    traffic_pairs_max = 70;
    traffic_long_percent = 0;
    traffic_lines = 1;
    traffic_id_base = 1100;
    traffic_id_count = 16;
    fork
      run_traffic();
      begin
        wait_cycles(2500);
        if (pair_ready) begin
          $display("progress: note that the pair port was not blocked with ray_out_ready low");
        end
        ray_out_stall_percent = 10;
      end
    join
    drain("reopen full queues");
    check_registers();
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    logic [291:0] rays [$];
    int requests;
    configure(2, 40);
    set_stalls(20);
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 100;
    send_result({11'd2000, 1'b0, 110'd0}, 0);
    traffic_defaults();
    traffic_id_count = 1024;
    traffic_rays = 100000;
    fork
      run_traffic();
      begin
        wait_cycles(3000);
        ring_expect(7'h03, 32'h2, "ERROR_STATUS before core reset");
        traffic_stop = 1;
        hold_outputs = 1;
        desc_req_stall_percent = 100;
      end
    join
    wait_cycles(30);
    if (!(ray_out_valid || hit_valid || desc_req_valid)) begin
      $display("progress: note that no output was stalled at the core reset");
    end

    $display("progress: core reset at cycle %0d", cycle);
    rst_n = 0;
    pair_valid = 0;
    result_valid = 0;
    clear_totals();
    generation = generation + 1;
    wait_cycles(20);
    clear_totals();
    hold_outputs = 0;
    set_stalls(0);
    lower_auto = 0;

    // Offer a pair in the first cycle after the reset
    claim_ray(1024);
    pair_data = make_pair(1024, line_of(5));
    pair_valid = 1;
    rst_n = 1;
    while (pairs_accepted == 0) begin
      @(negedge clk);
    end
    requests = memory_requests;
    wait_cycles(300);
    if (memory_requests != requests) begin
      fail("a one-pair bin launched although FILL_THRESHOLD is 2");
    end
    queue_pair(1032, line_of(5));
    ray_busy[1032] = 1;
    busy_count = busy_count + 1;
    wait_cycles(100);
    if (memory_requests == requests) begin
      fail("a bin of two pairs did not launch with FILL_THRESHOLD 2");
    end
    ring_expect(7'h01, 32'd2, "FILL_THRESHOLD after core reset");
    ring_expect(7'h03, 32'd0, "ERROR_STATUS after core reset");
    ring_expect(7'h04, 32'(pairs_accepted), "PAIR_COUNT after core reset");
    queue_end(1024);
    queue_end(1032);
    while (captured.size() < 2) begin
      @(negedge clk);
    end
    send_result(miss_result(captured[0]), 0);
    send_result(miss_result(captured[1]), 0);
    captured.delete();
    drain("core reset directed");

    set_stalls(20);
    lower_auto = 1;
    traffic_defaults();
    traffic_id_base = 1024;
    traffic_id_count = 1024;
    traffic_rays = 150;
    run_traffic();
    drain("core reset");
    check_registers();
  endtask

  // Ring reset in mid-traffic, with packets at the edge of the refused window
  task automatic test_ring_reset();
    int responses;
    int requests;
    configure(1, 2);
    set_stalls(20);
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 100;
    send_result({11'd2001, 1'b0, 110'd0}, 0);
    traffic_defaults();
    traffic_rays = 300;
    fork
      run_traffic();
      begin
        wait_cycles(1500);
        ring_expect(7'h03, 32'h2, "ERROR_STATUS before ring reset");
        ring_background_percent = 0;
        ring_manual = 1;
        @(negedge ring_clk);
        ring_in_valid = 0;
        repeat (3) @(negedge ring_clk);
        $display("progress: ring reset at cycle %0d", cycle);
        ring_rst_n = 0;
        repeat (5) @(negedge ring_clk);
        responses = ring_responses;
        ring_rst_n = 1;
        ring_in_valid = 1;
        ring_in_data = {2'd0, station, 7'h01, 32'd0};
        @(negedge ring_clk);
        ring_in_data = {2'd0, station, 7'h02, 32'd0};
        @(negedge ring_clk);
        ring_in_data = {2'd0, station, 7'h01, 32'd0};
        @(negedge ring_clk);
        ring_in_valid = 0;
        repeat (2) @(negedge ring_clk);
        if (ring_responses != responses + 1 || ring_last_response[38:32] != 7'h01) begin
          fail("the refused ring window did not lose exactly the first two packets");
        end
        ring_manual = 0;
        ring_background_percent = 30;
        ring_expect(7'h00, 32'd1, "CONTROL after ring reset");
        ring_expect(7'h01, 32'd32, "FILL_THRESHOLD after ring reset");
        ring_expect(7'h02, 32'd64, "AGE_LIMIT after ring reset");
        ring_expect(7'h03, 32'h2, "ERROR_STATUS after ring reset");
      end
    join
    drain("ring reset");
    check_registers();

    // Check that the defaults reached the core
    requests = memory_requests;
    claim_ray(5);
    queue_pair(5, line_of(3));
    queue_end(5);
    wait_cycles(600);
    if (memory_requests != requests) begin
      fail("a one-pair bin launched early, the core did not take the default configuration");
    end
    drain("ring reset age");
  endtask

  // Latest ring edge after a ring reset at which status and counters read current again
  localparam int STATUS_CURRENT_EDGE = 11;

  // Read status and counters while the core is held in reset, every read must give 0
  task automatic expect_zero_reads(input string phase, input int ring_cycles);
    logic [31:0] data;
    longint start;
    int reads;
    start = ring_cycle;
    reads = 0;
    while (ring_cycle - start < ring_cycles) begin
      for (int address = 3; address < 7; address++) begin
        ring_read(7'(address), data);
        reads = reads + 1;
        if (data != 0) begin
          fail($sformatf("%s: register %0d reads %0d (%h) at ring cycle %0d, expected 0", phase, address, data, data,
                         ring_cycle - start));
        end
      end
    end
    $display("progress: %s, %0d reads of status and counters gave 0", phase, reads);
  endtask

  // Status and counter reads during a core reset, and after both resets with the core still held
  task automatic test_reset_reads();
    logic [31:0] data;
    int responses;
    int current_edge;
    $display("progress: reset reads, traffic before the core reset");
    configure(2, 2);
    set_stalls(0);
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 20;
    for (int id = 0; id < 12; id++) begin
      claim_ray(id);
      queue_pair(id, line_of(0));
    end
    send_result({11'd2000, 1'b0, 110'd0}, 0);
    for (int id = 0; id < 12; id++) begin
      queue_end(id);
    end
    drain("reset reads");
    ring_expect(7'h04, 32'd12, "PAIR_COUNT before the core reset");
    check_registers();

    // Hold the core in reset and read from its 5th ring edge to about 60 ring cycles after it began
    @(negedge ring_clk);
    $display("progress: reset reads, core reset at cycle %0d", cycle);
    rst_n = 0;
    repeat (4) @(negedge ring_clk);
    expect_zero_reads("core held in reset", 56);

    // Reset both domains, then release the ring alone and read from its 3rd edge on
    $display("progress: reset reads, both domains reset, ring released first");
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    expect_zero_reads("ring released, core held in reset", 60);

    // Release the core and run traffic again
    clear_totals();
    generation = generation + 1;
    rst_n = 1;
    wait_cycles(10);
    ring_expect(7'h01, 32'd32, "FILL_THRESHOLD after both resets");
    traffic_defaults();
    traffic_rays = 40;
    run_traffic();
    drain("reset reads");
    check_registers();

    // Reset the ring alone and read HIT_COUNT at every edge from the 3rd after the release
    $display("progress: reset reads, ring reset alone");
    ring_background_percent = 0;
    ring_manual = 1;
    @(negedge ring_clk);
    ring_in_valid = 0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (2) @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {2'd0, station, 7'h06, 32'd0};
    responses = ring_responses;
    current_edge = 0;
    for (int edge_count = 3; edge_count < 40; edge_count++) begin
      @(negedge ring_clk);
      if (ring_responses == responses) begin
        continue;
      end
      responses = ring_responses;
      data = ring_last_response[31:0];

      // The mirror reads 0 until the first status word lands, then the core's count
      if (current_edge == 0 && data == 32'(hits_accepted)) begin
        current_edge = edge_count - 1;
      end
      else if (data != (current_edge == 0 ? 32'd0 : 32'(hits_accepted))) begin
        fail($sformatf("HIT_COUNT reads %0d at ring edge %0d after a ring reset, expected %0d", data,
                       edge_count - 1, current_edge == 0 ? 0 : hits_accepted));
      end
    end
    ring_in_valid = 0;
    ring_manual = 0;
    ring_background_percent = 30;
    $display("progress: reset reads, HIT_COUNT current from ring edge %0d after the release", current_edge);
    if (current_edge == 0 || current_edge > STATUS_CURRENT_EDGE) begin
      fail($sformatf("HIT_COUNT was not current by ring edge %0d after a ring reset", STATUS_CURRENT_EDGE));
    end
    check_registers();
  endtask

  // Register access
  task automatic test_ring();
    logic [31:0] data;
    logic [291:0] rays [$];
    logic [121:0] results [$];
    int accepted;

    $display("progress: ring, reset values");
    ring_expect(7'h00, 32'd1, "CONTROL");
    ring_expect(7'h01, 32'd32, "FILL_THRESHOLD");
    ring_expect(7'h02, 32'd64, "AGE_LIMIT");
    for (int address = 3; address < 7; address++) begin
      ring_expect(7'(address), 32'd0, "status or counter after reset");
    end

    $display("progress: ring, writes and unmapped addresses");
    ring_write(7'h01, 32'd5);
    ring_write(7'h01, 32'd0);
    ring_write(7'h01, 32'hFFFFFF80);
    ring_write(7'h01, 32'd300);
    ring_read(7'h01, data);
    ring_write(7'h02, 32'd0);
    ring_read(7'h02, data);
    ring_write(7'h02, 32'h1FF);
    ring_read(7'h02, data);
    ring_write(7'h00, 32'hFFFFFFFE);
    ring_read(7'h00, data);
    ring_write(7'h00, 32'd1);
    for (int address = 7; address < 128; address = address + 13) begin
      ring_write(7'(address), 32'hFFFFFFFF);
      ring_read(7'(address), data);
    end
    ring_write(7'h04, 32'd1234);
    ring_write(7'h05, 32'd1234);
    ring_write(7'h06, 32'd1234);
    ring_expect(7'h04, 32'd0, "PAIR_COUNT after a write");

    $display("progress: ring, enable off");
    configure(1, 2);
    ring_write(7'h00, 32'd0);
    wait_cycles(100);
    accepted = pairs_accepted;
    set_stalls(0);
    lower_auto = 0;
    claim_ray(33);
    queue_pair(33, line_of(1));
    queue_end(33);
    wait_cycles(400);
    if (pairs_accepted != accepted || pair_ready) begin
      fail("a pair was accepted with CONTROL enable 0");
    end
    ring_write(7'h00, 32'd1);
    directed_ray(34, 0, 0, rays);
    while (captured.size() < 1) begin
      @(negedge clk);
    end
    send_result(hit_result(captured[0], 32'h3F000000, 1, 1, 1), 0);
    captured.delete();

    $display("progress: ring, status bits");
    send_result({11'd500, 1'b1, 110'd0}, 0);
    directed_ray(35, 1, 2, rays);
    results = '{hit_result(rays[0], 32'hFF800000, 1, 1, 1)};
    finish_ray(35, results);
    ring_expect(7'h03, 32'h6, "ERROR_STATUS with IDLE_RESULT and MALFORMED");
    ring_write(7'h03, 32'h0);
    ring_expect(7'h03, 32'h6, "ERROR_STATUS after writing 0");
    ring_write(7'h03, 32'h4);
    expected_status[2] = 0;
    ring_expect(7'h03, 32'h2, "ERROR_STATUS after clearing MALFORMED");

    $display("progress: ring, counters");
    lower_auto = 1;
    result_delay_min = 1;
    result_delay_max = 40;
    configure(4, 2);
    traffic_defaults();
    traffic_rays = 60;
    run_traffic();
    drain("ring");
    check_registers();
  endtask

  // Print the totals and the verdict, then stop
  task automatic finish_run();
    error_count = error_count + memory_errors;
    $display("progress: %0d pairs, %0d ray ends, %0d results, %0d final hits, lanes %0d %0d %0d %0d %0d %0d %0d %0d",
             pairs_accepted, ends_accepted, results_accepted, hits_accepted, lane_count[0], lane_count[1],
             lane_count[2], lane_count[3], lane_count[4], lane_count[5], lane_count[6], lane_count[7]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Run
  initial begin
    test_name = "basic";
    seed = 1;
    mem_latency = 140;
    station_number = 5;
    watchdog_cycles = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mem_latency=%d", mem_latency));
    void'($value$plusargs("station=%d", station_number));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    station = 7'(station_number);
    random_state = mix64(64'(seed)) | 64'd1;
    error_count = 0;
    cycle = 0;
    ring_cycle = 0;

    // Quiet inputs
    // Both resets are asserted with an edge, as a reset source asserts them. A reset held low from time 0 has no
    // edge in simulation, so the synchronizers' asynchronous clears would miss it until the first clock edge, and
    // the logic behind them would enter reset one edge late.
    rst_n = 1;
    ring_rst_n = 1;
    #0.001;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    pair_valid = 0;
    pair_data = 0;
    result_valid = 0;
    result_data = 0;
    hit_ready = 0;
    ray_out_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    generation = 0;
    hold_outputs = 0;
    hold_hit = 0;
    ring_manual = 0;
    ring_background_percent = 30;
    latency_probe = 0;
    latency_worst = 0;
    latency_samples = 0;
    special_floats = 0;
    mem_jitter = 0;
    desc_req_stall_burst = 0;
    result_delay_min = 1;
    result_delay_max = 60;
    lower_auto = 1;
    ring_responses = 0;
    ring_high_edges = 0;
    model_control = 1;
    model_fill = 32;
    model_age = 64;
    reset_low_edges = 0;
    reset_high_edges = 0;
    foreach (lane_count[lane]) begin
      lane_count[lane] = 0;
    end
    set_stalls(0);
    traffic_defaults();
    clear_totals();
    $display("progress: test %s, seed %0d, station %0d, memory latency %0d, clock %0.3f ns", test_name, seed,
             station_number, mem_latency, period_ns);

    // Release the resets
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    wait_cycles(20);
    rst_n = 1;
    wait_cycles(10);

    case (test_name)
      "basic": test_basic();
      "stalls": test_stalls();
      "workload": test_workload();
      "latency": test_latency();
      "hitstall": test_hitstall();
      "smallbatch": test_smallbatch();
      "reopen": test_reopen();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "reset_reads": test_reset_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
