// Descriptor memory model

module itq_tb_memory
  import itq_tb_fp_pkg::*;
(
  input  logic         clk,
  input  logic         flush,
  input  logic [63:0]  seed,
  input  int           latency,
  input  int           jitter,
  input  int           request_stall_percent,
  input  int           request_stall_burst,
  input  int           response_gap_percent,
  input  logic [3:0]   generation,
  input  logic         desc_req_valid,
  input  logic [39:0]  desc_req_addr,
  output logic         desc_req_ready,
  output logic         desc_rsp_valid,
  output logic [255:0] desc_rsp_data,
  input  logic         desc_rsp_ready,
  output int           request_count,
  output int           outstanding,
  output int           error_count
);

  typedef struct packed {
    logic [33:0] line;
    logic [63:0] due;
  } request_t;

  request_t pending [$];
  logic [63:0] cycle;
  logic [63:0] random_state;
  logic [63:0] last_due;
  logic        second_beat;
  logic        seeded;
  int          stall_left;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < 32'(percent);
  endfunction

  initial begin
    cycle = 0;
    seeded = 0;
    random_state = 64'd1;
    last_due = 0;
    second_beat = 0;
    stall_left = 0;
    request_count = 0;
    outstanding = 0;
    error_count = 0;
    desc_req_ready = 0;
    desc_rsp_valid = 0;
    desc_rsp_data = 0;
  end

  always @(posedge clk) begin
    logic [63:0] due;
    bit presenting;

    if (!seeded) begin
      random_state = mix64(seed) | 64'd1;
      seeded = 1;
    end
    cycle = cycle + 1;

    // Drop everything on a core reset
    if (flush) begin
      pending.delete();
      outstanding = 0;
      request_count = 0;
      second_beat = 0;
      stall_left = 0;
      desc_req_ready <= 0;
      desc_rsp_valid <= 0;
    end
    else begin

      // Take a request
      if (desc_req_valid && desc_req_ready) begin
        request_count = request_count + 1;
        outstanding = outstanding + 1;
        if (desc_req_addr[5:0] != 0) begin
          error_count = error_count + 1;
          $display("ERROR: cycle %0d desc_req_addr %h is not line aligned", cycle, desc_req_addr);
        end
        if (desc_req_addr[39:36] != generation) begin
          error_count = error_count + 1;
          $display("ERROR: cycle %0d descriptor request for line %h from before the core reset", cycle,
                   desc_req_addr[39:6]);
        end
        if (outstanding > 16) begin
          error_count = error_count + 1;
          $display("ERROR: cycle %0d more than 16 descriptor requests outstanding", cycle);
        end
        due = cycle + 64'(latency) + 64'(jitter > 0 ? random32() % 32'(jitter + 1) : 0);
        if (due < last_due) begin
          due = last_due;
        end
        last_due = due;
        pending.push_back('{line: desc_req_addr[39:6], due: due});
      end

      // Stall requests for single cycles, or for runs of up to request_stall_burst cycles
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        desc_req_ready <= 0;
      end
      else if (request_stall_burst > 0 && chance(request_stall_percent)) begin
        stall_left = int'(random32() % 32'(request_stall_burst));
        desc_req_ready <= 0;
      end
      else begin
        desc_req_ready <= !chance(request_stall_percent);
      end

      // Answer in order, two beats each
      presenting = desc_rsp_valid;
      if (desc_rsp_valid && desc_rsp_ready) begin
        presenting = 0;
        if (second_beat) begin
          void'(pending.pop_front());
          outstanding = outstanding - 1;
          second_beat = 0;
        end
        else begin
          second_beat = 1;
        end
      end
      if (!presenting) begin
        if (pending.size() > 0 && pending[0].due <= cycle && !chance(response_gap_percent)) begin
          desc_rsp_valid <= 1;
          desc_rsp_data <= descriptor_beat(pending[0].line, second_beat);
        end
        else begin
          desc_rsp_valid <= 0;
        end
      end
    end
  end

endmodule
