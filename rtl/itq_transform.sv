// Ray transform unit

module itq_transform #(
  parameter int XFORM_PIPES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         stream_valid,
  input  logic [234:0] stream_data,
  input  logic         stream_last,
  output logic         stream_ready,
  input  logic [1:0]   desc_full,
  input  logic [383:0] desc_matrix_0,
  input  logic [383:0] desc_matrix_1,
  input  logic [13:0]  desc_instance_0,
  input  logic [13:0]  desc_instance_1,
  input  logic [39:0]  desc_root_0,
  input  logic [39:0]  desc_root_1,
  output logic [1:0]   desc_release,
  output logic         ray_valid,
  output logic [288:0] ray_data,
  input  logic         ray_ready,
  input  logic         scan_en
);

  // Every running pair holds a ray entry from its start, and a pipe restarts a
  // slot one cycle before the previous pair leaves, so two slots per pipe plus
  // one entry keep the pipes busy.
  localparam int RAY_DEPTH = 2 * XFORM_PIPES + 1;
  localparam int ENTRY_WIDTH = $clog2(RAY_DEPTH);

  // Pair input register
  logic         pending_valid;
  logic         pending_valid_next;
  logic [234:0] pending_pair;
  logic         pending_last;
  logic         stream_take;
  logic         start;

  assign stream_take = stream_valid & stream_ready;
  assign pending_valid_next = stream_take | (pending_valid & ~start);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      stream_ready <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
      stream_ready <= ~pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_take) begin
      pending_pair <= stream_data;
      pending_last <= stream_last;
    end
  end

  // Descriptor buffer of the waiting pair
  // A buffer stays blocked after its batch has started its last pair until
  // desc_full falls, because desc_full still shows the old descriptor until
  // the release has been seen by the fetcher.
  logic       current_buffer;
  logic [1:0] buffer_done;
  logic       buffer_ready;
  logic       batch_end;

  assign buffer_ready = desc_full[current_buffer] & ~buffer_done[current_buffer];
  assign batch_end = start & pending_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_buffer <= 1'b0;
      buffer_done <= '0;
    end else begin
      if (batch_end) begin
        current_buffer <= ~current_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_done[buffer] <= (batch_end & (current_buffer == 1'(buffer)))
                             | (buffer_done[buffer] & desc_full[buffer]);
      end
    end
  end

  // Start in the window of whichever pipe offers one
  logic [XFORM_PIPES-1:0] start_ready;
  logic [XFORM_PIPES-1:0] start_pipe;
  logic                   ray_space;
  logic                   can_start;

  assign can_start = pending_valid & buffer_ready & ray_space;
  assign start_pipe = start_ready & {XFORM_PIPES{can_start}};
  assign start = |start_pipe;

  // Pipelines
  logic [ENTRY_WIDTH-1:0] allocate_pointer;
  logic [XFORM_PIPES-1:0] release_valid;
  logic [XFORM_PIPES-1:0] release_buffer;
  logic [XFORM_PIPES-1:0] result_valid;
  logic [ENTRY_WIDTH-1:0] result_entry [XFORM_PIPES];
  logic [2:0]             result_component [XFORM_PIPES];
  logic [31:0]            result_data [XFORM_PIPES];

  // Spread the start windows of the pipes evenly over the 12-cycle loop
  for (genvar pipe = 0; pipe < XFORM_PIPES; pipe++) begin : pipes
    itq_transform_pipe #(
      .ENTRY_WIDTH (ENTRY_WIDTH),
      .PHASE       ((12 - pipe * 6 / XFORM_PIPES) % 12)
    ) pipeline (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .start_ready      (start_ready[pipe]),
      .start            (start_pipe[pipe]),
      .start_ray        (pending_pair[191:0]),
      .start_buffer     (current_buffer),
      .start_last       (pending_last),
      .start_entry      (allocate_pointer),
      .desc_matrix_0    (desc_matrix_0),
      .desc_matrix_1    (desc_matrix_1),
      .release_valid    (release_valid[pipe]),
      .release_buffer   (release_buffer[pipe]),
      .result_valid     (result_valid[pipe]),
      .result_entry     (result_entry[pipe]),
      .result_component (result_component[pipe]),
      .result_data      (result_data[pipe])
    );
  end

  // Descriptor release
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_release <= '0;
    end else begin
      desc_release <= '0;
      for (int pipe = 0; pipe < XFORM_PIPES; pipe++) begin
        if (release_valid[pipe]) begin
          desc_release[release_buffer[pipe]] <= 1'b1;
        end
      end
    end
  end

  // Ray buffer
  logic [288:0]           ray_store [RAY_DEPTH];
  logic [RAY_DEPTH-1:0]   ray_complete;
  logic [ENTRY_WIDTH-1:0] head_pointer;
  logic [ENTRY_WIDTH:0]   reserved;
  logic                   output_load;
  logic                   pop;
  logic [13:0]            start_instance;
  logic [39:0]            start_root;

  assign ray_space = (reserved != (ENTRY_WIDTH + 1)'(RAY_DEPTH));
  assign output_load = ~ray_valid | ray_ready;
  assign pop = output_load & ray_complete[head_pointer];
  assign start_instance = current_buffer ? desc_instance_1 : desc_instance_0;
  assign start_root = current_buffer ? desc_root_1 : desc_root_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      head_pointer <= '0;
      reserved <= '0;
      ray_complete <= '0;
    end else begin
      if (start) begin
        allocate_pointer <= (allocate_pointer == ENTRY_WIDTH'(RAY_DEPTH - 1)) ? '0 : allocate_pointer + 1'b1;
      end
      if (pop) begin
        head_pointer <= (head_pointer == ENTRY_WIDTH'(RAY_DEPTH - 1)) ? '0 : head_pointer + 1'b1;
        ray_complete[head_pointer] <= 1'b0;
      end
      reserved <= reserved + (ENTRY_WIDTH + 1)'(start) - (ENTRY_WIDTH + 1)'(pop);

      // Mark a ray complete with its last component, direction z
      for (int pipe = 0; pipe < XFORM_PIPES; pipe++) begin
        if (result_valid[pipe] & (result_component[pipe] == 3'b110)) begin
          ray_complete[result_entry[pipe]] <= 1'b1;
        end
      end
    end
  end

  // Select each component from the pipe that produced it
  // Pipe phases differ by whole directions, so two pipes never deliver the
  // same component in one cycle and one data mux per component serves every
  // entry.
  logic [31:0] component_data [6];
  logic [5:0]  component_write [RAY_DEPTH];

  always_comb begin
    for (int component = 0; component < 6; component++) begin
      component_data[component] = result_data[0];
      for (int pipe = 1; pipe < XFORM_PIPES; pipe++) begin
        if (result_valid[pipe] & (result_component[pipe] == {1'(component / 3), 2'(component % 3)})) begin
          component_data[component] = result_data[pipe];
        end
      end
    end
    for (int entry = 0; entry < RAY_DEPTH; entry++) begin
      component_write[entry] = '0;
      for (int pipe = 0; pipe < XFORM_PIPES; pipe++) begin
        for (int component = 0; component < 6; component++) begin
          if (result_valid[pipe] & (result_entry[pipe] == ENTRY_WIDTH'(entry))
              & (result_component[pipe] == {1'(component / 3), 2'(component % 3)})) begin
            component_write[entry][component] = 1'b1;
          end
        end
      end
    end
  end

  // Fill the header at start and each component as it leaves the FMA
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RAY_DEPTH; entry++) begin
      if (start & (allocate_pointer == ENTRY_WIDTH'(entry))) begin
        ray_store[entry][288:192] <= {pending_pair[234:224], start_instance, start_root, pending_pair[223:192]};
      end
      for (int component = 0; component < 6; component++) begin
        if (component_write[entry][component]) begin
          ray_store[entry][component * 32 +: 32] <= component_data[component];
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ray_valid <= 1'b0;
    end else if (output_load) begin
      ray_valid <= ray_complete[head_pointer];
    end
  end

  // Load the output word through a clock gate, so that ray_ready drives one gate enable instead of 289 multiplexers
  logic output_clk;

  itq_clock_gate output_gate (
    .clk          (clk),
    .enable       (output_load),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ray_data <= ray_store[head_pointer];
  end

endmodule
