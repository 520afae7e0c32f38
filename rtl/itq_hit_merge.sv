// Hit record merge

module itq_hit_merge (
  input  logic         operation_inc,
  input  logic         operation_end,
  input  logic         operation_result,
  input  logic         record_open,
  input  logic [127:0] record,
  input  logic         result_hit,
  input  logic         result_malformed,
  input  logic [77:0]  result_key,
  input  logic [31:0]  result_bary,
  output logic [127:0] merged,
  output logic         merged_open,
  output logic         release_record,
  output logic [2:0]   error
);

  logic [7:0]  pairs;
  logic [7:0]  pending;
  logic        ended;
  logic        stored_hit;
  logic [77:0] stored_key;
  logic        pairs_full;
  logic        result_taken;
  logic        result_wins;
  logic        pending_clears;

  // An idle record must arrive as all zeros, because INC and END open it by
  // counting up from that value.
  assign pairs = record[127:120];
  assign pending = record[119:112];
  assign ended = record[111];
  assign stored_hit = record[110];
  assign stored_key = {record[95:64], record[63:32], record[109:96]};

  // Decide the outcome
  assign pairs_full = (pairs == 8'hFF);
  assign result_taken = operation_result & record_open & (pending != 8'h00);
  assign result_wins = result_taken & result_hit & (~stored_hit | (result_key < stored_key));

  // Test pending before the adders so that release stays off the carry chains
  assign pending_clears = (operation_inc & (pending == 8'hFF))
                        | (operation_end & (pending == 8'h00))
                        | (result_taken & (pending == 8'h01));
  assign release_record = (ended | operation_end) & pending_clears;
  assign merged_open = (record_open | operation_inc | operation_end) & ~release_record;

  // Build the new record
  always_comb begin
    merged = record;
    if (operation_inc) begin
      merged[119:112] = pending + 8'd1;
      if (!pairs_full) begin
        merged[127:120] = pairs + 8'd1;
      end
    end
    if (operation_end) begin
      merged[111] = 1'b1;
    end
    if (result_taken) begin
      merged[119:112] = pending - 8'd1;
    end
    if (result_wins) begin
      merged[110] = 1'b1;
      merged[109:96] = result_key[13:0];
      merged[95:64] = result_key[77:46];
      merged[63:32] = result_key[45:14];
      merged[31:0] = result_bary;
    end
  end

  // Flag errors
  assign error[0] = operation_inc & pairs_full;
  assign error[1] = operation_result & ~result_taken;
  assign error[2] = result_taken & result_malformed;

endmodule
