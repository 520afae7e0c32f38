// Transform FMA pipeline

module itq_transform_pipe #(
  parameter int ENTRY_WIDTH = 3,
  parameter int PHASE = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  output logic                   start_ready,
  input  logic                   start,
  input  logic [191:0]           start_ray,
  input  logic                   start_buffer,
  input  logic                   start_last,
  input  logic [ENTRY_WIDTH-1:0] start_entry,
  input  logic [383:0]           desc_matrix_0,
  input  logic [383:0]           desc_matrix_1,
  output logic                   release_valid,
  output logic                   release_buffer,
  output logic                   result_valid,
  output logic [ENTRY_WIDTH-1:0] result_entry,
  output logic [2:0]             result_component,
  output logic [31:0]            result_data
);

  localparam int FMA_LATENCY = 7;
  localparam int LOOP_LENGTH = 12;
  localparam int FEEDBACK_DELAY = LOOP_LENGTH - FMA_LATENCY;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Loop position
  // The loop position is {slot, direction, row} with row counting 0 to 2, so
  // the operand selects come straight from flops without a decoder.
  logic       phase_slot;
  logic       phase_direction;
  logic [1:0] phase_row;
  logic       phase_end;

  assign phase_end = phase_direction & (phase_row == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_slot <= 1'(PHASE / 6);
      phase_direction <= 1'((PHASE / 3) % 2);
      phase_row <= 2'(PHASE % 3);
    end else begin
      if (phase_row == 2'd2) begin
        phase_row <= 2'd0;
        phase_direction <= ~phase_direction;
        if (phase_direction) begin
          phase_slot <= ~phase_slot;
        end
      end else begin
        phase_row <= phase_row + 2'd1;
      end
    end
  end

  // Pair slots
  logic [1:0]             slot_busy;
  logic [1:0]             slot_pass [2];
  logic [1:0]             slot_buffer;
  logic [1:0]             slot_last;
  logic [ENTRY_WIDTH-1:0] slot_entry [2];
  logic [191:0]           slot_ray [2];
  logic                   issue_busy;
  logic [1:0]             issue_pass;
  logic                   issue_buffer;
  logic                   issue_final;

  assign issue_busy = slot_busy[phase_slot];
  assign issue_pass = slot_pass[phase_slot];
  assign issue_buffer = slot_buffer[phase_slot];
  assign issue_final = issue_busy & (issue_pass == 2'd2);

  // Offer the slot whose first chain comes next
  assign start_ready = phase_end & ~slot_busy[~phase_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      slot_pass[0] <= '0;
      slot_pass[1] <= '0;
      slot_buffer <= '0;
      slot_last <= '0;
      slot_entry[0] <= '0;
      slot_entry[1] <= '0;
    end else begin
      if (start) begin
        slot_busy[~phase_slot] <= 1'b1;
        slot_buffer[~phase_slot] <= start_buffer;
        slot_last[~phase_slot] <= start_last;
        slot_entry[~phase_slot] <= start_entry;
      end

      // Step to the next pass after the sixth chain
      if (phase_end & issue_busy) begin
        if (issue_pass == 2'd2) begin
          slot_busy[phase_slot] <= 1'b0;
          slot_pass[phase_slot] <= 2'd0;
        end else begin
          slot_pass[phase_slot] <= issue_pass + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_ray[~phase_slot] <= start_ray;
    end
  end

  // Free the descriptor after the last matrix read of a batch
  assign release_valid = phase_end & issue_final & slot_last[phase_slot];
  assign release_buffer = issue_buffer;

  // Operand select
  logic [383:0] matrix;
  logic [127:0] matrix_row;
  logic [95:0]  ray_half;
  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  logic [31:0]  operand_c;
  logic [31:0]  feedback;

  assign matrix = issue_buffer ? desc_matrix_1 : desc_matrix_0;
  assign ray_half = phase_direction ? slot_ray[phase_slot][191:96] : slot_ray[phase_slot][95:0];

  always_comb begin
    case (phase_row)
      2'd0:    matrix_row = matrix[127:0];
      2'd1:    matrix_row = matrix[255:128];
      default: matrix_row = matrix[383:256];
    endcase
  end

  // Walk z, y, x over the three passes
  always_comb begin
    case (issue_pass)
      2'd0: begin
        operand_a = matrix_row[95:64];
        operand_b = ray_half[95:64];
        operand_c = phase_direction ? NEGATIVE_ZERO : matrix_row[127:96];
      end
      2'd1: begin
        operand_a = matrix_row[63:32];
        operand_b = ray_half[63:32];
        operand_c = feedback;
      end
      default: begin
        operand_a = matrix_row[31:0];
        operand_b = ray_half[31:0];
        operand_c = feedback;
      end
    endcase
  end

  // Gated FMA domain
  logic                   gated_clk;
  logic [FMA_LATENCY-1:0] tag_valid;
  logic [ENTRY_WIDTH-1:0] tag_entry [FMA_LATENCY];
  logic [2:0]             tag_component [FMA_LATENCY];
  logic [31:0]            fma_result;
  logic [31:0]            delay [FEEDBACK_DELAY];

  itq_clock_gate gate (
    .clk          (clk),
    .enable       ((|slot_busy) | (|tag_valid)),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (gated_clk)
  );

  itq_fma fma (
    .clk    (gated_clk),
    .in_a   (operand_a),
    .in_b   (operand_b),
    .in_c   (operand_c),
    .result (fma_result)
  );

  // Delay each result so that it meets its own chain one loop later
  always_ff @(posedge gated_clk) begin
    delay[0] <= fma_result;
    for (int stage = 1; stage < FEEDBACK_DELAY; stage++) begin
      delay[stage] <= delay[stage - 1];
    end
  end

  assign feedback = delay[FEEDBACK_DELAY - 1];

  // Track final-pass results through the FMA
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[FMA_LATENCY-2:0], issue_final};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_entry[0] <= slot_entry[phase_slot];
    tag_component[0] <= {phase_direction, phase_row};
    for (int stage = 1; stage < FMA_LATENCY; stage++) begin
      tag_entry[stage] <= tag_entry[stage - 1];
      tag_component[stage] <= tag_component[stage - 1];
    end
  end

  assign result_valid = tag_valid[FMA_LATENCY - 1];
  assign result_entry = tag_entry[FMA_LATENCY - 1];
  assign result_component = tag_component[FMA_LATENCY - 1];
  assign result_data = fma_result;

endmodule
