// Hit state

module itq_hit_state (
  input  logic         clk,
  input  logic         reset,
  input  logic         rayop_valid,
  input  logic         rayop_end,
  input  logic [7:0]   rayop_entry,
  input  logic         result_valid,
  input  logic [118:0] result_data,
  output logic         rayop_credit,
  output logic         result_credit,
  output logic [2:0]   error,
  output logic         fhit_valid,
  output logic [126:0] fhit_data,
  input  logic         fhit_ready,
  input  logic         scan_en
);

  localparam int FINAL_DEPTH = 4;

  logic         rayop_push;
  logic         rayop_pop;
  logic         rayop_queued;
  logic [8:0]   rayop_head;
  logic         rayop_full;
  logic         result_push;
  logic         result_pop;
  logic         result_queued;
  logic [118:0] result_head;
  logic         result_full;

  logic         rayop_waiting;
  logic [8:0]   rayop_word;
  logic         result_waiting;
  logic [118:0] result_word;
  logic         issue_allowed;
  logic         issue_rayop;
  logic         issue_result;
  logic         issue;
  logic [7:0]   issue_entry;
  logic         issue_open;
  logic         bypass;

  logic [31:0]  result_t;
  logic         t_negative_zero;
  logic         t_malformed;
  logic [31:0]  t_key;

  logic         merge_valid;
  logic         merge_inc;
  logic         merge_end;
  logic         merge_result;
  logic [7:0]   merge_entry;
  logic         merge_from_even;
  logic         merge_from_odd;
  logic         merge_from_last;
  logic         merge_result_hit;
  logic         merge_result_malformed;
  logic [77:0]  merge_key;
  logic [31:0]  merge_bary;

  logic [127:0] even_record;
  logic [127:0] odd_record;
  logic [127:0] last_record;
  logic [127:0] record;
  logic         record_open;
  logic [127:0] merged;
  logic         merged_open;
  logic         release_record;
  logic [2:0]   merge_error;

  logic [255:0] record_valid;
  logic [2:0]   final_count;
  logic         final_push;
  logic         final_pop;
  logic         final_queued;
  logic [126:0] final_head;
  logic         final_full;
  logic         output_load;

  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_clk;

  // Input FIFOs
  itq_fifo #(
    .WIDTH (9),
    .DEPTH (8)
  ) rayop_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (rayop_push),
    .push_data  ({rayop_end, rayop_entry}),
    .pop        (rayop_pop),
    .head_valid (rayop_queued),
    .head_data  (rayop_head),
    .full       (rayop_full)
  );

  itq_fifo #(
    .WIDTH (119),
    .DEPTH (8)
  ) result_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (result_push),
    .push_data  (result_data),
    .pop        (result_pop),
    .head_valid (result_queued),
    .head_data  (result_head),
    .full       (result_full)
  );

  // Take the input straight to the SRAM read while its FIFO is empty
  assign rayop_waiting = rayop_queued | rayop_valid;
  assign rayop_word = rayop_queued ? rayop_head : {rayop_end, rayop_entry};
  assign result_waiting = result_queued | result_valid;
  assign result_word = result_queued ? result_head : result_data;

  // Issue only when the final-hit FIFO has room for this operation and the one in merge
  assign issue_allowed = merge_valid ? (final_count < 3'(FINAL_DEPTH - 1)) : (final_count < 3'(FINAL_DEPTH));
  assign issue_rayop = issue_allowed & rayop_waiting;
  assign issue_result = issue_allowed & ~rayop_waiting & result_waiting;
  assign issue = issue_rayop | issue_result;
  assign issue_entry = rayop_waiting ? rayop_word[7:0] : result_word[118:111];

  // Pop issued heads, queue inputs that were not issued
  assign rayop_pop = issue_rayop & rayop_queued;
  assign rayop_push = rayop_valid & ~(issue_rayop & ~rayop_queued);
  assign result_pop = issue_result & result_queued;
  assign result_push = result_valid & ~(issue_result & ~result_queued);

  // Decode the result t
  assign result_t = result_word[95:64];
  assign t_negative_zero = (result_t == 32'h8000_0000);
  assign t_malformed = (result_t[31] & ~t_negative_zero) | ((&result_t[30:23]) & (|result_t[22:0]));
  assign t_key = t_negative_zero ? 32'h0 : result_t;

  // Bypass the record being written at this edge, because the SRAM read returns the old one
  assign bypass = merge_valid & (merge_entry == issue_entry);
  assign issue_open = record_valid[issue_entry];

  // Issue stage
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_inc <= 1'b0;
      merge_end <= 1'b0;
      merge_result <= 1'b0;
      merge_from_even <= 1'b0;
      merge_from_odd <= 1'b0;
      merge_from_last <= 1'b0;
    end else begin
      merge_valid <= issue;
      merge_inc <= issue_rayop & ~rayop_word[8];
      merge_end <= issue_rayop & rayop_word[8];
      merge_result <= issue_result;
      merge_from_even <= issue & ~bypass & issue_open & ~issue_entry[0];
      merge_from_odd <= issue & ~bypass & issue_open & issue_entry[0];
      merge_from_last <= issue & bypass & merged_open;
    end
  end

  // Load the merge data every cycle to save the enable muxes, because nothing reads it without merge_valid
  always_ff @(posedge clk) begin
    merge_entry <= issue_entry;
    merge_result_hit <= result_word[110] & ~t_malformed;
    merge_result_malformed <= result_word[110] & t_malformed;
    merge_key <= {t_key, result_word[63:32], result_word[109:96]};
    merge_bary <= result_word[31:0];
  end

  // Record memories, even entries in bank 0 and odd entries in bank 1
  assign bank_read[0] = issue & ~issue_entry[0];
  assign bank_read[1] = issue & issue_entry[0];
  assign bank_write[0] = merge_valid & ~merge_entry[0];
  assign bank_write[1] = merge_valid & merge_entry[0];

  itq_clock_gate even_gate (
    .clk          (clk),
    .enable       (bank_read[0] | bank_write[0]),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (bank_clk[0])
  );

  itq_clock_gate odd_gate (
    .clk          (clk),
    .enable       (bank_read[1] | bank_write[1]),
    .test_enable  (scan_en),
    .reset_active (reset),
    .gated_clk    (bank_clk[1])
  );

  itq_sram_1r1w hit_memory_0 (
    .clk           (bank_clk[0]),
    .read_enable   (bank_read[0]),
    .read_address  (issue_entry[7:1]),
    .read_data     (even_record[63:0]),
    .write_enable  (bank_write[0]),
    .write_address (merge_entry[7:1]),
    .write_data    (merged[63:0])
  );

  itq_sram_1r1w hit_memory_1 (
    .clk           (bank_clk[0]),
    .read_enable   (bank_read[0]),
    .read_address  (issue_entry[7:1]),
    .read_data     (even_record[127:64]),
    .write_enable  (bank_write[0]),
    .write_address (merge_entry[7:1]),
    .write_data    (merged[127:64])
  );

  itq_sram_1r1w hit_memory_2 (
    .clk           (bank_clk[1]),
    .read_enable   (bank_read[1]),
    .read_address  (issue_entry[7:1]),
    .read_data     (odd_record[63:0]),
    .write_enable  (bank_write[1]),
    .write_address (merge_entry[7:1]),
    .write_data    (merged[63:0])
  );

  itq_sram_1r1w hit_memory_3 (
    .clk           (bank_clk[1]),
    .read_enable   (bank_read[1]),
    .read_address  (issue_entry[7:1]),
    .read_data     (odd_record[127:64]),
    .write_enable  (bank_write[1]),
    .write_address (merge_entry[7:1]),
    .write_data    (merged[127:64])
  );

  // Select the record, all zeros when idle
  assign record = ({128{merge_from_even}} & even_record)
                | ({128{merge_from_odd}} & odd_record)
                | ({128{merge_from_last}} & last_record);
  assign record_open = merge_from_even | merge_from_odd | merge_from_last;

  // Merge stage
  itq_hit_merge merge (
    .operation_inc    (merge_inc),
    .operation_end    (merge_end),
    .operation_result (merge_result),
    .record_open      (record_open),
    .record           (record),
    .result_hit       (merge_result_hit),
    .result_malformed (merge_result_malformed),
    .result_key       (merge_key),
    .result_bary      (merge_bary),
    .merged           (merged),
    .merged_open      (merged_open),
    .release_record   (release_record),
    .error            (merge_error)
  );

  // Keep the merged record for one cycle only, since the bypass reads it at once
  always_ff @(posedge clk) begin
    last_record <= merged;
  end

  // Open and idle records
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
    end else if (merge_valid) begin
      record_valid[merge_entry] <= merged_open;
    end
  end

  // Final hits
  assign final_push = merge_valid & release_record;

  itq_fifo #(
    .WIDTH (127),
    .DEPTH (FINAL_DEPTH)
  ) final_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (final_push),
    .push_data  ({merge_entry, merged[127:120], merged[110:0]}),
    .pop        (final_pop),
    .head_valid (final_queued),
    .head_data  (final_head),
    .full       (final_full)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      final_count <= '0;
    end else begin
      final_count <= final_count + {2'b0, final_push} - {2'b0, final_pop};
    end
  end

  // Output register
  assign output_load = ~fhit_valid | fhit_ready;
  assign final_pop = output_load & final_queued;

  always_ff @(posedge clk) begin
    if (reset) begin
      fhit_valid <= 1'b0;
    end else if (output_load) begin
      fhit_valid <= final_queued;
    end
  end

  // Load the output word through its enable multiplexers
  // A clock gate here would take its clock about 150 ps ahead of the flops, once the tree is built, and fhit_ready
  // arrives too late for that.
  always_ff @(posedge clk) begin
    if (final_pop) begin
      fhit_data <= final_head;
    end
  end

  // Credit and error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      rayop_credit <= 1'b0;
      result_credit <= 1'b0;
      error <= '0;
    end else begin
      rayop_credit <= issue_rayop;
      result_credit <= issue_result;
      error <= merge_valid ? merge_error : 3'b0;
    end
  end

  // Check the credit limits
  // Simulation checks, which synthesis leaves out
  // They start once the reset has been seen. At the top, the slice's reset reaches it through registers
  // without reset, which start at random in gate-level simulation, so the first edges carry no meaning.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (reset) reset_seen <= 1'b1;
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(rayop_push & rayop_full))
    else $error("INC/END FIFO overflow");
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(result_push & result_full))
    else $error("result FIFO overflow");
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(final_push & final_full))
    else $error("final-hit FIFO overflow");
`endif

endmodule
