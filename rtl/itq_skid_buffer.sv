// Registered skid buffer

module itq_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_load;
  logic             spare_valid_next;

  assign in_fire = in_valid & in_ready;
  assign out_load = ~out_valid | out_ready;

  // Take a word into the spare only while the output is held
  always_comb begin
    spare_valid_next = spare_valid;
    if (out_load) begin
      spare_valid_next = 1'b0;
    end else if (in_fire) begin
      spare_valid_next = 1'b1;
    end
  end

  // Keep ready registered, low while the spare is full
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // Fill the spare whenever it is empty, so that only the output word waits for out_ready
  // With the spare loaded on a held output, the top's ready port fanned out to both words and missed setup by
  // 90 ps after the tree. An empty spare's word is never read.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
