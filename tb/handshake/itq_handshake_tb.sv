// Handshake synchronizer testbench

`timescale 1ns/100fs

module itq_handshake_link #(
  parameter int  WIDTH = 20,
  parameter bit  CLEAR_MASK = 1'b1,
  parameter int  SKEW = 0,
  parameter      NAME = "config_sync",
  parameter real SOURCE_PERIOD_NS = 10.0,
  parameter real DESTINATION_PERIOD_NS = 1.149,
  parameter int  SOURCE_RESET_CYCLES = 2,
  parameter int  DESTINATION_RESET_CYCLES = 8,
  parameter real SOURCE_RESET_GAP_NS = 0.0,
  parameter real DESTINATION_RESET_GAP_NS = 200.0,
  parameter int  SEED = 1
) (
  input  logic source_clk,
  input  logic destination_clk,
  input  logic start,
  output logic done,
  output int   failures,
  output int   failed_tests
);

  localparam int SEQUENCE_BITS = (WIDTH - 3 > 24) ? 24 : WIDTH - 3;
  localparam int MAX_WORDS = 16384;
  localparam real SAMPLE_DELAY_NS = 0.01;
  localparam real EDGE_MARGIN_NS = 0.05;
  localparam real WORD_NS = 4.0 * SOURCE_PERIOD_NS + 4.0 * DESTINATION_PERIOD_NS;

  // A restart after the last reset is four crossings (restart rising, hold rising, restart and toggle
  // falling, hold falling), then a load and the request crossing. A crossing ends within four periods of the
  // receiving clock: two synchronizer edges, one skew edge and one edge to react. After a source reset this
  // adds up to 9 source and 12 destination periods, more than after a destination reset. One period of each
  // is added as margin.
  localparam real LIVENESS_NS = 10.0 * SOURCE_PERIOD_NS + 13.0 * DESTINATION_PERIOD_NS;

  localparam int POWER_UP_CYCLES = 40;
  localparam int HOLD_CYCLES = 200;
  localparam int SOURCE_RESET_ATTEMPTS = 6;
  localparam int DESTINATION_RESET_ATTEMPTS = 12;
  localparam int SOAK_RESETS = 250;
  localparam int SOAK_DESTINATION_CYCLES = 4000;

  // Resets and the synchronizer
  logic             source_rst_n;
  logic             destination_rst_n;
  logic             source_reset;
  logic             destination_reset;
  logic [WIDTH-1:0] source_data;
  logic             source_taken;
  logic             destination_valid;
  logic [WIDTH-1:0] destination_data;

  itq_reset_sync source_reset_sync (
    .clk        (source_clk),
    .reset_in_n (source_rst_n),
    .reset_out  (source_reset)
  );

  itq_reset_sync destination_reset_sync (
    .clk        (destination_clk),
    .reset_in_n (destination_rst_n),
    .reset_out  (destination_reset)
  );

  itq_handshake_sync #(
    .WIDTH (WIDTH)
  ) dut (
    .source_clk        (source_clk),
    .source_reset      (source_reset),
    .source_data       (source_data),
    .source_taken      (source_taken),
    .destination_clk   (destination_clk),
    .destination_reset (destination_reset),
    .destination_valid (destination_valid),
    .destination_data  (destination_data)
  );

  // Skew injection
  // Icarus joins an input port to the variable that drives it, so a force on data_in would also force the
  // line in the sending side. The first stage of the synchronizer is forced instead, to the line registered
  // twice on the receiving clock, which is the same as a data_in one edge late. The copy of the first stage
  // is cleared in reset for the restart lines and kept for the toggles, as in the repaired synchronizer.
  if (SKEW == 1) begin : source_restart_late
    logic line_late;
    logic first_late;

    always @(posedge destination_clk) begin
      line_late <= dut.source_restart;
      first_late <= destination_reset ? 1'b0 : line_late;
    end

    initial force dut.source_restart_sync.first_stage = first_late;
  end

  if (SKEW == 2) begin : request_late
    logic line_late;
    logic first_late;

    always @(posedge destination_clk) begin
      line_late <= dut.source_request;
      first_late <= line_late;
    end

    initial force dut.request_sync.first_stage = first_late;
  end

  if (SKEW == 3) begin : destination_restart_late
    logic line_late;
    logic first_late;

    always @(posedge source_clk) begin
      line_late <= dut.destination_restart;
      first_late <= source_reset ? 1'b0 : line_late;
    end

    initial force dut.destination_restart_sync.first_stage = first_late;
  end

  if (SKEW == 4) begin : acknowledge_late
    logic line_late;
    logic first_late;

    always @(posedge source_clk) begin
      line_late <= dut.destination_acknowledge;
      first_late <= line_late;
    end

    initial force dut.acknowledge_sync.first_stage = first_late;
  end

  // Reporting
  string label;
  int    current_test;
  int    test_failures [4];
  string test_letter [4];

  function automatic string skew_name(int skew);
    case (skew)
      1: return "source_restart late";
      2: return "request late";
      3: return "destination_restart late";
      4: return "acknowledge late";
      default: return "no skew";
    endcase
  endfunction

  task automatic progress(string message);
    $display("handshake: %s: %s", label, message);
  endtask

  function automatic string outcome(int count);
    if (count == 0) begin
      return "pass";
    end
    return $sformatf("FAIL %0d", count);
  endfunction

  task automatic fail(string message);
    test_failures[current_test]++;
    failures++;
    if (test_failures[current_test] <= 3) begin
      $display("handshake: %s: CHECK FAILED %s) %s (at %0.3f ns)", label, test_letter[current_test], message,
               $realtime);
    end
  endtask

  // Random numbers
  int seed;

  function automatic int pick(int limit);
    return {$random(seed)} % limit;
  endfunction

  function automatic real pick_ns(real limit);
    return limit * pick(10000) / 10000.0;
  endfunction

  // Raw resets in the soak are placed at least 50 ps away from an edge of their own clock. A reset within
  // the setup window of an edge is outside what a zero-delay simulation can show.
  function automatic real edge_phase(real period);
    return EDGE_MARGIN_NS + pick_ns(period - 2.0 * EDGE_MARGIN_NS);
  endfunction

  // Words
  function automatic logic [WIDTH-1:0] make_word(int sequence_number, logic [2:0] mask);
    logic [WIDTH-1:0] word;
    word[2:0] = mask;
    for (int bit_index = 3; bit_index < WIDTH; bit_index++) begin
      word[bit_index] = sequence_number[(bit_index - 3) % SEQUENCE_BITS] ^ (((bit_index - 3) / SEQUENCE_BITS) % 2);
    end
    return word;
  endfunction

  function automatic int word_sequence(logic [WIDTH-1:0] word);
    int sequence_number;
    sequence_number = 0;
    for (int bit_index = 0; bit_index < SEQUENCE_BITS; bit_index++) begin
      sequence_number[bit_index] = word[bit_index + 3];
    end
    return sequence_number;
  endfunction

  // Source model
  int         next_sequence;
  logic [2:0] offered_mask;
  int         last_loaded;
  bit         quiet_since_load;
  bit         random_masks;
  realtime    last_source_edge;
  logic [2:0] loaded_mask [MAX_WORDS];
  bit         landed [MAX_WORDS];

  assign source_data = make_word(next_sequence, offered_mask);

  // The word is taken at this edge, so the next one is offered through nonblocking assignments
  always @(posedge source_clk) begin
    last_source_edge = $realtime;
    if (source_reset === 1'b0 && $isunknown(source_taken)) begin
      fail("source_taken is unknown out of reset");
    end

    if (source_taken === 1'b1) begin
      if (last_loaded > 0 && !landed[last_loaded] && !quiet_since_load) begin
        fail($sformatf("sequence %0d was treated as taken, but it never landed and the source was not quiet since it was loaded",
                       last_loaded));
      end
      if (next_sequence >= MAX_WORDS - 1) begin
        fail("the testbench ran out of sequence numbers");
      end
      loaded_mask[next_sequence] = offered_mask;
      last_loaded = next_sequence;
      quiet_since_load = 1'b0;
      next_sequence <= next_sequence + 1;
      offered_mask <= random_masks ? 3'(pick(8)) : 3'd0;
    end
    else if (dut.source_quiet === 1'b1) begin
      quiet_since_load = 1'b1;
    end
  end

  // Destination model
  int         landings;
  int         last_landed;
  realtime    last_landing_edge;
  int         destination_cycles;
  logic [2:0] error_status;
  logic [2:0] error_expected;

  // The core applies every landing's clear mask, the expected register each sequence number once
  task automatic land();
    int         sequence_number;
    bit         first;
    logic [2:0] mask;

    if ($isunknown(destination_data)) begin
      fail($sformatf("a word landed as %h", destination_data));
      return;
    end
    sequence_number = word_sequence(destination_data);
    mask = destination_data[2:0];
    landings++;
    last_landing_edge = $realtime - SAMPLE_DELAY_NS;
    if (sequence_number < 1 || sequence_number > last_loaded) begin
      fail($sformatf("word %h landed, but the source never loaded it", destination_data));
      return;
    end
    note_landing(sequence_number);

    if (destination_data !== make_word(sequence_number, loaded_mask[sequence_number])) begin
      fail($sformatf("sequence %0d landed as %h, but was loaded as %h", sequence_number, destination_data,
                     make_word(sequence_number, loaded_mask[sequence_number])));
    end
    else if (landed[sequence_number]) begin
      fail($sformatf("sequence %0d landed twice", sequence_number));
    end
    else if (sequence_number < last_landed) begin
      fail($sformatf("sequence %0d landed after sequence %0d", sequence_number, last_landed));
    end
    first = !landed[sequence_number];
    landed[sequence_number] = 1'b1;
    if (sequence_number > last_landed) begin
      last_landed = sequence_number;
    end

    if (CLEAR_MASK) begin
      error_status = error_status & ~mask;
      if (first) begin
        error_expected = error_expected & ~mask;
      end
      if (error_status !== error_expected) begin
        fail($sformatf("ERROR_STATUS is %b after sequence %0d landed, %b expected", error_status, sequence_number,
                       error_expected));
        error_expected = error_status;
      end
    end
  endtask

  task automatic set_error(int bit_index);
    error_status[bit_index] = 1'b1;
    error_expected[bit_index] = 1'b1;
  endtask

  // Liveness
  // Only a word loaded after the resets ended counts, because a word already in flight can still land
  // while the restart is stuck.
  bit      live_armed;
  realtime live_since;
  int      live_first_sequence;
  realtime longest_restart;

  always @(source_reset or destination_reset) begin
    if (source_reset === 1'b0 && destination_reset === 1'b0) begin
      if (!live_armed) begin
        live_armed = 1'b1;
        live_since = $realtime;
        live_first_sequence = next_sequence;
      end
    end
    else begin
      live_armed = 1'b0;
    end
  end

  task automatic note_landing(int sequence_number);
    if (live_armed && sequence_number >= live_first_sequence) begin
      if ($realtime - live_since > longest_restart) begin
        longest_restart = $realtime - live_since;
      end
      live_armed = 1'b0;
    end
  endtask

  // Sample just after each destination edge, ahead of any source edge that could react to it
  always @(posedge destination_clk) begin
    #(SAMPLE_DELAY_NS);
    destination_cycles++;
    if (destination_reset === 1'b0 && $isunknown(destination_valid)) begin
      fail("destination_valid is unknown out of reset");
    end
    if (destination_valid === 1'b1) begin
      land();
    end
    if (live_armed && $realtime - live_since > LIVENESS_NS) begin
      fail($sformatf("no new word landed within %0.1f ns after the resets ended at %0.3f ns", LIVENESS_NS,
                     live_since));
      live_armed = 1'b0;
    end
  end

  // Waiting helpers
  task automatic await_landings(int count, string after);
    int      target;
    realtime deadline;
    target = landings + count;
    deadline = $realtime + LIVENESS_NS + count * WORD_NS;
    while (landings < target && $realtime < deadline) begin
      @(posedge destination_clk);
      #(2.0 * SAMPLE_DELAY_NS);
    end
    if (landings < target) begin
      fail($sformatf("%0d of %0d words landed within %0.1f ns %s", count - (target - landings), count,
                     LIVENESS_NS + count * WORD_NS, after));
    end
  endtask

  task automatic await_landed(int sequence_number, output bit arrived);
    realtime deadline;
    deadline = $realtime + LIVENESS_NS + 2.0 * WORD_NS;
    while (!landed[sequence_number] && $realtime < deadline) begin
      @(posedge destination_clk);
      #(2.0 * SAMPLE_DELAY_NS);
    end
    arrived = landed[sequence_number];
    if (!arrived) begin
      fail($sformatf("sequence %0d did not land within %0.1f ns", sequence_number, LIVENESS_NS + 2.0 * WORD_NS));
    end
  endtask

  // Keep the gap that the interface asks between a release and the next reset of the same side
  realtime source_released = 0;
  realtime destination_released = 0;

  task automatic source_reset_pulse(int cycles);
    if ($realtime < source_released + SOURCE_RESET_GAP_NS) begin
      #(source_released + SOURCE_RESET_GAP_NS - $realtime);
    end
    @(posedge source_clk);
    #(edge_phase(SOURCE_PERIOD_NS));
    source_rst_n = 1'b0;
    repeat (cycles) @(posedge source_clk);
    #(edge_phase(SOURCE_PERIOD_NS));
    source_rst_n = 1'b1;
    source_released = $realtime;
  endtask

  task automatic destination_reset_pulse(int cycles);
    if ($realtime < destination_released + DESTINATION_RESET_GAP_NS) begin
      #(destination_released + DESTINATION_RESET_GAP_NS - $realtime);
    end
    @(posedge destination_clk);
    #(edge_phase(DESTINATION_PERIOD_NS));
    destination_rst_n = 1'b0;
    repeat (cycles) @(posedge destination_clk);
    #(edge_phase(DESTINATION_PERIOD_NS));
    destination_rst_n = 1'b1;
    destination_released = $realtime;
  endtask

  // a) Power-up and a long source reset
  task automatic test_power_up();
    current_test = 0;
    progress("a) power-up, destination released with the source held in reset");
    repeat (4) @(posedge source_clk);
    @(negedge destination_clk);
    destination_rst_n = 1'b1;
    wait (destination_reset === 1'b0);

    repeat (3) @(posedge destination_clk);
    for (int cycle = 0; cycle < POWER_UP_CYCLES; cycle++) begin
      @(negedge destination_clk);
      if (destination_data !== '0) begin
        fail($sformatf("destination_data is %h %0d destination edges after its release, with the source in reset",
                       destination_data, cycle + 3));
        break;
      end
    end

    progress("a) source released");
    @(negedge source_clk);
    source_rst_n = 1'b1;
    await_landings(16, "after the source release");

    progress($sformatf("a) source held in reset for %0d destination cycles", HOLD_CYCLES));
    @(negedge source_clk);
    source_rst_n = 1'b0;
    @(posedge source_clk);
    repeat (4) @(posedge destination_clk);
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(negedge destination_clk);
      if (destination_data !== '0) begin
        fail($sformatf("destination_data is %h %0d destination edges after the first source edge in reset",
                       destination_data, cycle + 4));
        break;
      end
    end

    @(negedge source_clk);
    source_rst_n = 1'b1;
    await_landings(16, "after the source release");
  endtask

  // b) Source reset with the request outstanding
  task automatic test_source_reset();
    int bit_index;
    int sequence_number;
    int hold_cycles;
    bit arrived;

    current_test = 1;
    progress($sformatf("b) %0d source resets with the request of a landed word outstanding", SOURCE_RESET_ATTEMPTS));
    for (int attempt = 0; attempt < SOURCE_RESET_ATTEMPTS; attempt++) begin
      bit_index = attempt % 3;
      hold_cycles = 2 + attempt % 3;
      await_landings(4, "before the attempt");

      // Mark the next word with a clear bit
      @(negedge source_clk);
      sequence_number = next_sequence;
      if (CLEAR_MASK) begin
        offered_mask = 3'b001 << bit_index;
      end
      await_landed(sequence_number, arrived);
      if (!arrived) begin
        continue;
      end
      if (CLEAR_MASK) begin
        set_error(bit_index);
      end

      // Every other attempt comes one source edge later, if the acknowledge cannot have arrived by then
      @(negedge source_clk);
      if (attempt % 2 == 1 && last_source_edge < last_landing_edge) begin
        @(negedge source_clk);
      end
      if (dut.source_request === dut.acknowledge_seen) begin
        fail($sformatf("the source saw the acknowledge of sequence %0d before its reset could be placed", sequence_number));
        continue;
      end

      progress($sformatf("b) sequence %0d landed, source reset for %0d cycles with its request outstanding",
                         sequence_number, hold_cycles));
      source_rst_n = 1'b0;
      repeat (hold_cycles) @(posedge source_clk);
      @(negedge source_clk);
      source_rst_n = 1'b1;
      await_landings(6, "after the source reset");

      if (CLEAR_MASK && error_status[bit_index] !== 1'b1) begin
        fail($sformatf("ERROR_STATUS bit %0d, set again after sequence %0d landed, was cleared", bit_index,
                       sequence_number));
      end
    end
  endtask

  // c) Destination reset around a word in flight
  task automatic test_destination_reset();
    int      offset;
    int      hold_cycles;
    logic    toggle;
    realtime deadline;

    current_test = 2;
    progress($sformatf("c) %0d destination resets around words in flight", DESTINATION_RESET_ATTEMPTS));
    for (int attempt = 0; attempt < DESTINATION_RESET_ATTEMPTS; attempt++) begin
      offset = attempt / 2;
      toggle = attempt % 2 == 0 ? 1'b0 : 1'b1;
      hold_cycles = 2 + attempt % 3;
      await_landings(4, "before the attempt");

      // Wait for a load that moves the request to the chosen value
      deadline = $realtime + WORD_NS * 4.0;
      do begin
        @(posedge source_clk);
      end while (!(source_taken === 1'b1 && dut.source_request === ~toggle) && $realtime < deadline);
      if ($realtime >= deadline) begin
        fail($sformatf("no load moved the request to %b", toggle));
        continue;
      end

      #(SAMPLE_DELAY_NS);
      repeat (offset) @(negedge destination_clk);
      progress($sformatf("c) sequence %0d loaded, request %b, destination reset %0d edges later for %0d cycles",
                         last_loaded, toggle, offset, hold_cycles));
      destination_rst_n = 1'b0;
      repeat (hold_cycles) @(posedge destination_clk);
      @(negedge destination_clk);
      destination_rst_n = 1'b1;
      await_landings(6, "after the destination reset");
    end
  endtask

  // d) Random resets of either side
  task automatic test_soak();
    int      resets;
    int      first_cycle;
    int      first_landing;
    int      source_reset_cycles;
    int      destination_reset_cycles;
    realtime gap;

    current_test = 3;
    progress($sformatf("d) at least %0d random resets over at least %0d destination cycles", SOAK_RESETS,
                       SOAK_DESTINATION_CYCLES));
    random_masks = CLEAR_MASK;
    first_cycle = destination_cycles;
    first_landing = landings;
    resets = 0;
    while (resets < SOAK_RESETS || destination_cycles - first_cycle < SOAK_DESTINATION_CYCLES) begin
      case (pick(4))
        0: gap = pick_ns(LIVENESS_NS / 4.0);
        1: gap = pick_ns(LIVENESS_NS);
        default: gap = LIVENESS_NS + pick_ns(LIVENESS_NS);
      endcase
      #(gap);
      if (CLEAR_MASK && pick(2) == 0) begin
        set_error(pick(3));
      end

      source_reset_cycles = SOURCE_RESET_CYCLES + (pick(8) == 0 ? pick(40) : pick(4));
      destination_reset_cycles = DESTINATION_RESET_CYCLES + (pick(8) == 0 ? pick(40) : pick(4));
      case (pick(5))
        0, 1: source_reset_pulse(source_reset_cycles);
        2, 3: destination_reset_pulse(destination_reset_cycles);
        default: begin
          fork
            source_reset_pulse(source_reset_cycles);
            begin
              #(pick_ns(4.0 * SOURCE_PERIOD_NS));
              destination_reset_pulse(destination_reset_cycles);
            end
          join
        end
      endcase
      resets++;

      if (resets % 50 == 0) begin
        progress($sformatf("d) %0d resets, %0d words landed, longest restart %0.1f ns", resets,
                           landings - first_landing, longest_restart));
      end
    end

    random_masks = 1'b0;
    await_landings(8, "after the last reset");
    progress($sformatf("d) %0d resets over %0d destination cycles, %0d words landed, longest restart %0.1f ns of %0.1f ns allowed",
                       resets, destination_cycles - first_cycle, landings - first_landing, longest_restart,
                       LIVENESS_NS));
  endtask

  // Sequence
  initial begin
    source_rst_n = 1'b0;
    destination_rst_n = 1'b0;
    done = 1'b0;
    failures = 0;
    failed_tests = 0;
    current_test = 0;
    test_failures = '{0, 0, 0, 0};
    test_letter = '{"a", "b", "c", "d"};
    label = $sformatf("%0s, %0s", NAME, skew_name(SKEW));
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 101 + SEED;
    next_sequence = 1;
    offered_mask = 3'd0;
    last_loaded = 0;
    quiet_since_load = 1'b0;
    random_masks = 1'b0;
    last_source_edge = 0.0;
    last_landing_edge = 0.0;
    landings = 0;
    last_landed = 0;
    destination_cycles = 0;
    error_status = 3'd0;
    error_expected = 3'd0;
    live_armed = 1'b0;
    longest_restart = 0.0;
    foreach (landed[index]) begin
      landed[index] = 1'b0;
    end

    wait (start === 1'b1);
    test_power_up();
    test_source_reset();
    test_destination_reset();
    test_soak();

    // Park the link in reset
    source_rst_n = 1'b0;
    destination_rst_n = 1'b0;
    foreach (test_failures[test]) begin
      if (test_failures[test] > 0) begin
        failed_tests++;
      end
    end
    $display("handshake: %s: a) %0s, b) %0s, c) %0s, d) %0s", label, outcome(test_failures[0]),
             outcome(test_failures[1]), outcome(test_failures[2]), outcome(test_failures[3]));
    done = 1'b1;
  end

endmodule

module itq_handshake_tb;

  localparam real CLK_PERIOD_NS = 1.149;
  localparam real RING_PERIOD_NS = 10.0;

  // The core reset must stay released for 20 ring cycles before it is asserted again
  localparam real CORE_RESET_GAP_NS = 20.0 * RING_PERIOD_NS;
  localparam int SKEWS = 5;
  localparam int LINKS = 2 * SKEWS;
  localparam real TIME_LIMIT_NS = 5.0e6;

  logic             clk;
  logic             ring_clk;
  logic [LINKS-1:0] clocked;
  logic [LINKS-1:0] start;
  logic [LINKS-1:0] done;
  int               failures [LINKS];
  int               failed_tests [LINKS];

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
    #3.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // One link per direction and skew. Even links carry configuration from ring_clk to clk, odd links
  // carry status from clk to ring_clk.
  for (genvar skew = 0; skew < SKEWS; skew++) begin : skewed
    itq_handshake_link #(
      .WIDTH                 (20),
      .CLEAR_MASK            (1'b1),
      .SKEW                  (skew),
      .NAME                  ("config_sync"),
      .SOURCE_PERIOD_NS      (RING_PERIOD_NS),
      .DESTINATION_PERIOD_NS (CLK_PERIOD_NS),
      .SOURCE_RESET_CYCLES   (2),
      .DESTINATION_RESET_CYCLES (8),
      .SOURCE_RESET_GAP_NS   (0.0),
      .DESTINATION_RESET_GAP_NS (CORE_RESET_GAP_NS),
      .SEED                  (2 * skew + 1)
    ) config_link (
      .source_clk      (ring_clk & clocked[2 * skew]),
      .destination_clk (clk & clocked[2 * skew]),
      .start           (start[2 * skew]),
      .done            (done[2 * skew]),
      .failures        (failures[2 * skew]),
      .failed_tests    (failed_tests[2 * skew])
    );

    itq_handshake_link #(
      .WIDTH                 (99),
      .CLEAR_MASK            (1'b0),
      .SKEW                  (skew),
      .NAME                  ("status_sync"),
      .SOURCE_PERIOD_NS      (CLK_PERIOD_NS),
      .DESTINATION_PERIOD_NS (RING_PERIOD_NS),
      .SOURCE_RESET_CYCLES   (8),
      .DESTINATION_RESET_CYCLES (2),
      .SOURCE_RESET_GAP_NS   (CORE_RESET_GAP_NS),
      .DESTINATION_RESET_GAP_NS (0.0),
      .SEED                  (2 * skew + 2)
    ) status_link (
      .source_clk      (clk & clocked[2 * skew + 1]),
      .destination_clk (ring_clk & clocked[2 * skew + 1]),
      .start           (start[2 * skew + 1]),
      .done            (done[2 * skew + 1]),
      .failures        (failures[2 * skew + 1]),
      .failed_tests    (failed_tests[2 * skew + 1])
    );
  end

  // Run the links one at a time
  // Only the running link is clocked, which keeps the run short. Its clocks are switched while both are low.
  initial begin
    int total_failures;
    int total_failed_tests;

    clocked = '0;
    start = '0;
    $display("handshake: %0d links, clk %0.3f ns, ring_clk %0.1f ns", LINKS, CLK_PERIOD_NS, RING_PERIOD_NS);
    for (int link = 0; link < LINKS; link++) begin
      @(negedge ring_clk);
      @(negedge clk);
      clocked[link] = 1'b1;
      start[link] = 1'b1;
      wait (done[link] === 1'b1);
      @(negedge ring_clk);
      @(negedge clk);
      clocked[link] = 1'b0;
    end

    total_failures = 0;
    total_failed_tests = 0;
    for (int link = 0; link < LINKS; link++) begin
      total_failures += failures[link];
      total_failed_tests += failed_tests[link];
    end
    $display("handshake: finished at %0.1f ns", $realtime);
    if (total_failures == 0) begin
      $display("HANDSHAKE PASS");
    end
    else begin
      $display("HANDSHAKE FAIL %0d checks failed in %0d of %0d tests", total_failures, total_failed_tests,
               4 * LINKS);
    end
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("HANDSHAKE FAIL the run reached %0.1f ns without finishing", TIME_LIMIT_NS);
    $finish(0);
  end

endmodule
