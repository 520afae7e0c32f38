// Traversal queue slice

module itq_slice #(
  parameter int XFORM_PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_pair_valid,
  input  logic [2:0]   in_pair_bin,
  input  logic [234:0] in_pair_data,
  input  logic         in_close_valid,
  input  logic [2:0]   in_close_bin,
  input  logic [33:0]  in_close_line,
  input  logic         in_rayop_valid,
  input  logic         in_rayop_end,
  input  logic [7:0]   in_rayop_entry,
  input  logic         in_result_valid,
  input  logic [118:0] in_result_data,
  input  logic         in_desc_valid,
  input  logic [127:0] in_desc_data,
  output logic         out_queue_credit,
  output logic         out_batch_credit,
  output logic         out_rayop_credit,
  output logic         out_result_credit,
  output logic [2:0]   out_error,
  output logic         desc_req_valid,
  output logic [33:0]  desc_req_line,
  input  logic         desc_req_ready,
  output logic         ray_valid,
  output logic [288:0] ray_data,
  input  logic         ray_ready,
  output logic         fhit_valid,
  output logic [126:0] fhit_data,
  input  logic         fhit_ready
);

  logic reset;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Stitched after placement
  assign scan_out = '0;

  // Pin registers
  logic         pair_valid;
  logic [2:0]   pair_bin;
  logic [234:0] pair_data;
  logic         close_valid;
  logic [2:0]   close_bin;
  logic [33:0]  close_line;
  logic         rayop_valid;
  logic         rayop_end;
  logic [7:0]   rayop_entry;
  logic         result_valid;
  logic [118:0] result_data;
  logic         desc_valid;
  logic [127:0] desc_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      close_valid <= 1'b0;
      rayop_valid <= 1'b0;
      result_valid <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      pair_valid <= in_pair_valid;
      close_valid <= in_close_valid;
      rayop_valid <= in_rayop_valid;
      result_valid <= in_result_valid;
      desc_valid <= in_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_bin <= in_pair_bin;
    pair_data <= in_pair_data;
    close_bin <= in_close_bin;
    close_line <= in_close_line;
    rayop_end <= in_rayop_end;
    rayop_entry <= in_rayop_entry;
    result_data <= in_result_data;
    desc_data <= in_desc_data;
  end

  // Bin queue
  logic         queue_credit;
  logic         batch_credit;
  logic         batch_valid;
  logic [33:0]  batch_line;
  logic         batch_take;
  logic         stream_valid;
  logic [234:0] stream_data;
  logic         stream_last;
  logic         stream_ready;

  itq_bin_queue bin_queue (
    .clk          (clk),
    .reset        (reset),
    .pair_valid   (pair_valid),
    .pair_bin     (pair_bin),
    .pair_data    (pair_data),
    .close_valid  (close_valid),
    .close_bin    (close_bin),
    .close_line   (close_line),
    .queue_credit (queue_credit),
    .batch_credit (batch_credit),
    .batch_valid  (batch_valid),
    .batch_line   (batch_line),
    .batch_take   (batch_take),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_last  (stream_last),
    .stream_ready (stream_ready)
  );

  // Descriptor fetcher
  logic [1:0]   desc_full;
  logic [383:0] desc_matrix_0;
  logic [383:0] desc_matrix_1;
  logic [13:0]  desc_instance_0;
  logic [13:0]  desc_instance_1;
  logic [39:0]  desc_root_0;
  logic [39:0]  desc_root_1;
  logic [1:0]   desc_release;

  itq_desc_fetcher desc_fetcher (
    .clk             (clk),
    .reset           (reset),
    .batch_valid     (batch_valid),
    .batch_line      (batch_line),
    .batch_take      (batch_take),
    .desc_req_valid  (desc_req_valid),
    .desc_req_line   (desc_req_line),
    .desc_req_ready  (desc_req_ready),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_full       (desc_full),
    .desc_matrix_0   (desc_matrix_0),
    .desc_matrix_1   (desc_matrix_1),
    .desc_instance_0 (desc_instance_0),
    .desc_instance_1 (desc_instance_1),
    .desc_root_0     (desc_root_0),
    .desc_root_1     (desc_root_1),
    .desc_release    (desc_release)
  );

  // Transform
  itq_transform #(
    .XFORM_PIPES (XFORM_PIPES)
  ) transform (
    .clk             (clk),
    .reset           (reset),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .stream_last     (stream_last),
    .stream_ready    (stream_ready),
    .desc_full       (desc_full),
    .desc_matrix_0   (desc_matrix_0),
    .desc_matrix_1   (desc_matrix_1),
    .desc_instance_0 (desc_instance_0),
    .desc_instance_1 (desc_instance_1),
    .desc_root_0     (desc_root_0),
    .desc_root_1     (desc_root_1),
    .desc_release    (desc_release),
    .ray_valid       (ray_valid),
    .ray_data        (ray_data),
    .ray_ready       (ray_ready),
    .scan_en         (scan_en)
  );

  // Hit state
  logic       rayop_credit;
  logic       result_credit;
  logic [2:0] error;

  itq_hit_state hit_state (
    .clk           (clk),
    .reset         (reset),
    .rayop_valid   (rayop_valid),
    .rayop_end     (rayop_end),
    .rayop_entry   (rayop_entry),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .rayop_credit  (rayop_credit),
    .result_credit (result_credit),
    .error         (error),
    .fhit_valid    (fhit_valid),
    .fhit_data     (fhit_data),
    .fhit_ready    (fhit_ready),
    .scan_en       (scan_en)
  );

  // Register the credit and error pulses at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      out_queue_credit <= 1'b0;
      out_batch_credit <= 1'b0;
      out_rayop_credit <= 1'b0;
      out_result_credit <= 1'b0;
      out_error <= '0;
    end else begin
      out_queue_credit <= queue_credit;
      out_batch_credit <= batch_credit;
      out_rayop_credit <= rayop_credit;
      out_result_credit <= result_credit;
      out_error <= error;
    end
  end

endmodule
