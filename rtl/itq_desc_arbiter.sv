// Descriptor request arbiter

module itq_desc_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      req_valid,
  input  logic [8*34-1:0] req_line,
  output logic [7:0]      req_ready,
  output logic            desc_req_valid,
  output logic [39:0]     desc_req_addr,
  input  logic            desc_req_ready,
  input  logic            desc_rsp_valid,
  input  logic [255:0]    desc_rsp_data,
  output logic            desc_rsp_ready,
  output logic [7:0]      bus_desc_valid,
  output logic [127:0]    bus_desc_data,
  input  logic            scan_en
);

  localparam int OUTSTANDING = 16;

  logic [7:0]   skid_valid;
  logic [7:0]   skid_ready;
  wire  [33:0]  skid_line [8];
  logic [7:0]   hold_valid_next;
  logic [7:0]   after_last;
  logic [7:0]   masked_valid;
  logic [7:0]   grant_masked;
  logic [7:0]   grant_any;
  logic [7:0]   grant;
  logic [7:0]   after_grant;
  logic [2:0]   grant_index;
  logic [33:0]  grant_line;
  logic         request_load;
  logic         request_valid;
  logic         port_ready;
  logic         issue;
  logic [33:0]  request_line;
  logic [2:0]   request_slice;
  logic         request_fire;
  logic [4:0]   reserved;
  logic [4:0]   reserved_next;
  logic         room;

  logic         owner_valid;
  logic [2:0]   owner_slice;
  logic         owner_pop;
  logic         response_fire;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_pop;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         send;
  logic         send_high;
  logic         second_beat;

  // Hold one request for each slice behind a registered ready
  // A slice sends at most one request every two cycles, so one word each is enough.
  assign hold_valid_next = (skid_valid & ~skid_ready) | (req_valid & req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      req_ready <= '0;
    end else begin
      skid_valid <= hold_valid_next;
      req_ready <= ~hold_valid_next;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_request
    logic        hold_clk;
    logic [33:0] line;

    itq_clock_gate gate (
      .clk          (clk),
      .enable       (req_valid[i] & req_ready[i]),
      .test_enable  (scan_en),
      .reset_active (reset),
      .gated_clk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      line <= req_line[i*34 +: 34];
    end

    assign skid_line[i] = line;
  end

  // Pick the first waiting slice after the last winner
  assign masked_valid = skid_valid & after_last;

  always_comb begin
    grant_masked = '0;
    grant_any = '0;
    for (int i = 7; i >= 0; i--) begin
      if (masked_valid[i]) begin
        grant_masked = '0;
        grant_masked[i] = 1'b1;
      end
      if (skid_valid[i]) begin
        grant_any = '0;
        grant_any[i] = 1'b1;
      end
    end
  end

  assign grant = (masked_valid != '0) ? grant_masked : grant_any;

  // Encode the winner and select its line
  always_comb begin
    grant_index = '0;
    grant_line = '0;
    after_grant = '0;
    for (int i = 0; i < 8; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | 3'(i);
      end
      grant_line = grant_line | (skid_line[i] & {34{grant[i]}});
      if (i > 0) begin
        after_grant[i] = after_grant[i-1] | grant[i-1];
      end
    end
  end

  // Load the grant register behind the port's registered ready
  assign request_load = ~request_valid | port_ready;
  assign issue = request_load & room & (skid_valid != '0);
  assign skid_ready = grant & {8{request_load & room}};

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      after_last <= '0;
    end else begin
      if (request_load) begin
        request_valid <= room & (skid_valid != '0);
      end
      if (issue) begin
        after_last <= after_grant;
      end
    end
  end

  // Load the grant register through a clock gate
  logic request_clk;

  itq_clock_gate request_gate (
    .clk          (clk),
    .enable       (request_load),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line <= grant_line;
    request_slice <= grant_index;
  end

  // Present requests from a skid buffer at the port
  // Only this buffer's few gates read desc_req_ready, so the request pins can lie far from the grant logic.
  logic [33:0] port_line;
  logic [2:0]  port_slice;

  itq_skid_buffer #(
    .WIDTH (37)
  ) request_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (request_valid),
    .in_ready  (port_ready),
    .in_data   ({request_slice, request_line}),
    .out_valid (desc_req_valid),
    .out_ready (desc_req_ready),
    .out_data  ({port_slice, port_line})
  );

  assign request_fire = desc_req_valid & desc_req_ready;
  assign desc_req_addr = {port_line, 6'b0};

  // Count a request from its grant until its last bus beat
  // Requests in the grant register and the port buffer count as well, because none may be presented while 16 are outstanding.
  assign reserved_next = reserved + {4'b0, issue} - {4'b0, owner_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      room <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room <= (reserved_next < 5'(OUTSTANDING));
    end
  end

  // Queue the slice of every request sent
  // Push a cycle late, to keep desc_req_ready off the FIFO's write enables
  // A beat that arrives before its owner is queued waits for it, so the late push costs nothing.
  logic       owner_push;
  logic [2:0] owner_push_slice;

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_push <= 1'b0;
    end else begin
      owner_push <= request_fire;
    end
  end

  always_ff @(posedge clk) begin
    owner_push_slice <= port_slice;
  end

  itq_fifo #(
    .WIDTH (3),
    .DEPTH (OUTSTANDING)
  ) owners (
    .clk        (clk),
    .reset      (reset),
    .push       (owner_push),
    .push_data  (owner_push_slice),
    .pop        (owner_pop),
    .head_valid (owner_valid),
    .head_data  (owner_slice),
    /* verilator lint_off PINCONNECTEMPTY */
    .full       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Register the response port with no logic in front
  // The descriptor pins lie on the far side of the north slices, so the wire to the strip gets a cycle of its own.
  assign response_fire = desc_rsp_valid & desc_rsp_ready;

  logic         port_valid;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= response_fire;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= desc_rsp_data;
  end

  // Set desc_rsp_ready from a credit count of the two beat slots
  // A slot's credit comes back a cycle after its beat leaves, so the ready flop reads only flops beside the pins.
  logic [1:0] response_credits;
  logic [1:0] response_credits_next;
  logic       credit_return;

  assign response_credits_next = response_credits - {1'b0, response_fire} + {1'b0, credit_return};

  always_ff @(posedge clk) begin
    if (reset) begin
      response_credits <= 2'd2;
      credit_return <= 1'b0;
      desc_rsp_ready <= 1'b0;
    end else begin
      response_credits <= response_credits_next;
      credit_return <= beat_pop;
      desc_rsp_ready <= (response_credits_next != 2'd0);
    end
  end

  // Buffer two response beats
  logic        beat_write_slot;
  logic        beat_read_slot;
  wire [255:0] beat_word [2];

  // Write each slot through its own clock gate, which saves a multiplexer on every bit
  for (genvar i = 0; i < 2; i++) begin : g_beat
    logic         beat_clk;
    logic [255:0] word;

    itq_clock_gate gate (
      .clk          (clk),
      .enable       (port_valid & (beat_write_slot == 1'(i))),
      .test_enable  (scan_en),
      .reset_active (reset),
      .gated_clk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word <= port_data;
    end

    assign beat_word[i] = word;
  end

  assign beat_valid = (beat_count != 2'd0);
  assign beat_data = beat_read_slot ? beat_word[1] : beat_word[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_write_slot <= 1'b0;
      beat_read_slot <= 1'b0;
    end else begin
      if (port_valid) begin
        beat_write_slot <= ~beat_write_slot;
      end
      if (beat_pop) begin
        beat_read_slot <= ~beat_read_slot;
      end
    end
  end

  assign beat_count_next = beat_count + {1'b0, port_valid} - {1'b0, beat_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // Split each beat into two bus beats
  assign send = beat_valid & owner_valid;
  assign beat_pop = send & send_high;
  assign owner_pop = beat_pop & second_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_high <= 1'b0;
      second_beat <= 1'b0;
      bus_desc_valid <= '0;
    end else begin
      if (send) begin
        send_high <= ~send_high;
      end
      if (beat_pop) begin
        second_beat <= ~second_beat;
      end
      bus_desc_valid <= send ? (8'b1 << owner_slice) : '0;
    end
  end

  // Load the bus word through a clock gate
  logic bus_clk;

  itq_clock_gate bus_gate (
    .clk          (clk),
    .enable       (send),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (~send_high) begin
      bus_desc_data <= beat_data[127:0];
    end else if (~second_beat) begin
      bus_desc_data <= beat_data[255:128];
    end else begin
      bus_desc_data <= {74'b0, beat_data[181:128]};
    end
  end

endmodule
