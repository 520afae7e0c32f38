// Bin queue

module itq_bin_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         pair_valid,
  input  logic [2:0]   pair_bin,
  input  logic [234:0] pair_data,
  input  logic         close_valid,
  input  logic [2:0]   close_bin,
  input  logic [33:0]  close_line,
  output logic         queue_credit,
  output logic         batch_credit,
  output logic         batch_valid,
  output logic [33:0]  batch_line,
  input  logic         batch_take,
  output logic         stream_valid,
  output logic [234:0] stream_data,
  output logic         stream_last,
  input  logic         stream_ready
);

  logic [127:0] free_entries;
  logic [127:0] free_entries_next;
  logic [127:0] free_candidates;
  logic [6:0]   alloc_entry;
  logic [6:0]   first_free;
  logic         entry_available;
  logic         any_free;

  logic [6:0]   next_entry [128];
  logic [6:0]   bin_head [8];
  logic [6:0]   bin_tail [8];
  logic [7:0]   bin_count [8];

  logic         append_to_empty;
  logic         close_with_pair;
  logic [6:0]   close_head;
  logic [7:0]   close_count;

  logic         batch_full;
  logic [48:0]  batch_head_data;
  logic         batch_pop;
  logic         order_valid;
  logic [14:0]  order_head_data;
  logic         order_full;

  logic         walk_active;
  logic [6:0]   walk_entry;
  logic [7:0]   walk_remaining;
  logic         walk_last;
  logic         walk_start;
  logic         output_load;
  logic         read_issue;
  logic         read_holding;
  logic         read_last;
  logic         release_valid;
  logic [6:0]   release_entry;

  logic [255:0] write_word;

  // Bits 255:235 are padding and are never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Append side
  assign append_to_empty = (bin_count[pair_bin] == 8'd0);
  assign close_with_pair = pair_valid & (pair_bin == close_bin);
  assign close_head = (close_with_pair & (bin_count[close_bin] == 8'd0)) ? alloc_entry : bin_head[close_bin];
  assign close_count = bin_count[close_bin] + {7'd0, close_with_pair};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bin = 0; bin < 8; bin++) begin
        bin_count[bin] <= 8'd0;
      end
    end else begin
      for (int bin = 0; bin < 8; bin++) begin
        if (close_valid && close_bin == 3'(bin)) begin
          bin_count[bin] <= 8'd0;
        end else if (pair_valid && pair_bin == 3'(bin)) begin
          bin_count[bin] <= bin_count[bin] + 8'd1;
        end
      end
    end
  end

  // Head, tail and next pointers are data qualified by the bin counts and the
  // batch counts, so they have no reset.
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      bin_tail[pair_bin] <= alloc_entry;
      if (append_to_empty) begin
        bin_head[pair_bin] <= alloc_entry;
      end else begin
        next_entry[bin_tail[pair_bin]] <= alloc_entry;
      end
    end
  end

  // Free entry vector
  always_comb begin
    free_entries_next = free_entries;
    if (pair_valid) begin
      free_entries_next[alloc_entry] = 1'b0;
    end
    if (release_valid) begin
      free_entries_next[release_entry] = 1'b1;
    end
  end

  // Search for the entry after alloc_entry in parallel with the append.
  // Masking alloc_entry instead of waiting for pair_valid leaves pair_valid
  // with only the final select, which keeps the append path short.
  always_comb begin
    free_candidates = free_entries;
    free_candidates[alloc_entry] = 1'b0;
    if (release_valid) begin
      free_candidates[release_entry] = 1'b1;
    end
  end

  itq_bin_queue_first_free first_free_search (
    .entries (free_candidates),
    .found   (any_free),
    .index   (first_free)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries <= '1;
      alloc_entry <= 7'd0;
      entry_available <= 1'b1;
    end else begin
      free_entries <= free_entries_next;
      if (pair_valid) begin
        alloc_entry <= first_free;
        entry_available <= any_free;
      end else if (release_valid && !entry_available) begin
        // Take the released entry when the queue was full
        alloc_entry <= release_entry;
        entry_available <= 1'b1;
      end
    end
  end

  // Pair storage
  assign write_word = {21'd0, pair_data};

  itq_sram_1r1w queue_memory_0 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (walk_entry),
    .read_data     (read_word[63:0]),
    .write_enable  (pair_valid),
    .write_address (alloc_entry),
    .write_data    (write_word[63:0])
  );

  itq_sram_1r1w queue_memory_1 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (walk_entry),
    .read_data     (read_word[127:64]),
    .write_enable  (pair_valid),
    .write_address (alloc_entry),
    .write_data    (write_word[127:64])
  );

  itq_sram_1r1w queue_memory_2 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (walk_entry),
    .read_data     (read_word[191:128]),
    .write_enable  (pair_valid),
    .write_address (alloc_entry),
    .write_data    (write_word[191:128])
  );

  itq_sram_1r1w queue_memory_3 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (walk_entry),
    .read_data     (read_word[255:192]),
    .write_enable  (pair_valid),
    .write_address (alloc_entry),
    .write_data    (write_word[255:192])
  );

  // Batch FIFO of {line, count, head}
  itq_fifo #(
    .WIDTH (49),
    .DEPTH (8)
  ) batch_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (close_valid),
    .push_data  ({close_line, close_count, close_head}),
    .pop        (batch_take),
    .head_valid (batch_valid),
    .head_data  (batch_head_data),
    .full       (batch_full)
  );

  assign batch_line = batch_head_data[48:15];
  assign batch_pop = batch_take & batch_valid;

  // Taken batches waiting for the walk
  itq_fifo #(
    .WIDTH (15),
    .DEPTH (2)
  ) order_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (batch_pop),
    .push_data  (batch_head_data[14:0]),
    .pop        (walk_start),
    .head_valid (order_valid),
    .head_data  (order_head_data),
    .full       (order_full)
  );

  // List walk
  // A read is issued only when the SRAM output will be free after this edge,
  // because the SRAM output is the only copy of a pair that the output
  // register has not yet taken.
  assign output_load = ~stream_valid | stream_ready;
  assign read_issue = walk_active & (~read_holding | output_load);
  assign walk_last = (walk_remaining == 8'd1);
  assign walk_start = order_valid & (~walk_active | (read_issue & walk_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      read_holding <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
      end else if (read_issue && walk_last) begin
        walk_active <= 1'b0;
      end
      if (read_issue) begin
        read_holding <= 1'b1;
      end else if (output_load) begin
        read_holding <= 1'b0;
      end
      release_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_entry <= order_head_data[6:0];
      walk_remaining <= order_head_data[14:7];
    end else if (read_issue) begin
      walk_entry <= next_entry[walk_entry];
      walk_remaining <= walk_remaining - 8'd1;
    end
    if (read_issue) begin
      read_last <= walk_last;
      release_entry <= walk_entry;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
    end else if (output_load) begin
      stream_valid <= read_holding;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && read_holding) begin
      stream_data <= read_word[234:0];
      stream_last <= read_last;
    end
  end

  // Credits
  // Return a queue credit only after the freed entry can be allocated, so a
  // pair sent in the next cycle finds it in alloc_entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_credit <= 1'b0;
      batch_credit <= 1'b0;
    end else begin
      queue_credit <= release_valid;
      batch_credit <= batch_pop;
    end
  end

  // Checks
  // An entry is read at least three edges after its pair is written (close,
  // batch take, walk start), so a read never meets a write to its address.
  // Simulation checks, which synthesis leaves out
  // They start once the reset has been seen. At the top, the slice's reset reaches it through registers
  // without reset, which start at random in gate-level simulation, so the first edges carry no meaning.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (reset) reset_seen <= 1'b1;
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(pair_valid && !entry_available));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(close_valid && batch_full));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(batch_pop && order_full));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(close_valid && close_count == 8'd0));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(read_issue && pair_valid && walk_entry == alloc_entry));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(read_issue && free_entries[walk_entry]));
`endif

endmodule
