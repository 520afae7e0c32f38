// Descriptor fetcher

module itq_desc_fetcher (
  input  logic         clk,
  input  logic         reset,
  input  logic         batch_valid,
  input  logic [33:0]  batch_line,
  output logic         batch_take,
  output logic         desc_req_valid,
  output logic [33:0]  desc_req_line,
  input  logic         desc_req_ready,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic [1:0]   desc_full,
  output logic [383:0] desc_matrix_0,
  output logic [383:0] desc_matrix_1,
  output logic [13:0]  desc_instance_0,
  output logic [13:0]  desc_instance_1,
  output logic [39:0]  desc_root_0,
  output logic [39:0]  desc_root_1,
  input  logic [1:0]   desc_release
);

  logic       take_buffer;
  logic       fill_buffer;
  logic [1:0] beat;
  logic [1:0] allocated;
  logic       request_load;
  logic       last_beat;

  // Take a batch only into the next buffer of the alternation
  assign request_load = ~desc_req_valid | desc_req_ready;
  assign batch_take = batch_valid & ~allocated[take_buffer] & request_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_req_valid <= 1'b0;
    end else if (request_load) begin
      desc_req_valid <= batch_take;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_take) begin
      desc_req_line <= batch_line;
    end
  end

  // Buffer state
  // Responses return in request order and requests follow the alternation,
  // so the beats always fill the oldest outstanding buffer.
  assign last_beat = desc_valid & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      take_buffer <= 1'b0;
      fill_buffer <= 1'b0;
      beat <= 2'd0;
      allocated <= 2'b00;
      desc_full <= 2'b00;
    end else begin
      if (batch_take) begin
        take_buffer <= ~take_buffer;
      end
      if (desc_valid) begin
        beat <= beat + 2'd1;
      end
      if (last_beat) begin
        fill_buffer <= ~fill_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (desc_release[buffer]) begin
          allocated[buffer] <= 1'b0;
        end else if (batch_take && take_buffer == 1'(buffer)) begin
          allocated[buffer] <= 1'b1;
        end
        if (desc_release[buffer]) begin
          desc_full[buffer] <= 1'b0;
        end else if (last_beat && fill_buffer == 1'(buffer)) begin
          desc_full[buffer] <= 1'b1;
        end
      end
    end
  end

  // Descriptor beats
  always_ff @(posedge clk) begin
    if (desc_valid && !fill_buffer) begin
      case (beat)
        2'd0: desc_matrix_0[127:0] <= desc_data;
        2'd1: desc_matrix_0[255:128] <= desc_data;
        2'd2: desc_matrix_0[383:256] <= desc_data;
        default: begin
          desc_instance_0 <= desc_data[53:40];
          desc_root_0 <= desc_data[39:0];
        end
      endcase
    end
    if (desc_valid && fill_buffer) begin
      case (beat)
        2'd0: desc_matrix_1[127:0] <= desc_data;
        2'd1: desc_matrix_1[255:128] <= desc_data;
        2'd2: desc_matrix_1[383:256] <= desc_data;
        default: begin
          desc_instance_1 <= desc_data[53:40];
          desc_root_1 <= desc_data[39:0];
        end
      endcase
    end
  end

  // Checks
  // Simulation checks, which synthesis leaves out
  // They start once the reset has been seen. At the top, the slice's reset reaches it through registers
  // without reset, which start at random in gate-level simulation, so the first edges carry no meaning.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (reset) reset_seen <= 1'b1;
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(desc_valid && !allocated[fill_buffer]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(desc_valid && desc_full[fill_buffer]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(desc_release[0] && !desc_full[0]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(desc_release[1] && !desc_full[1]));
`endif

endmodule
