// Directory credit counter

module itq_directory_credit #(
  parameter int LIMIT = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic give,
  output logic available
);

  localparam int WIDTH = $clog2(LIMIT + 1);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_kept;
  logic [WIDTH-1:0] count_taken;
  logic             available_kept;
  logic             available_taken;

  // Prepare both outcomes so that the late take only selects
  assign count_kept = give ? count + 1'b1 : count;
  assign count_taken = give ? count : count - 1'b1;
  assign available_kept = (count != '0) | give;
  assign available_taken = (count > WIDTH'(1)) | give;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= WIDTH'(LIMIT);
      available <= 1'b1;
    end else begin
      count <= take ? count_taken : count_kept;
      available <= take ? available_taken : available_kept;
    end
  end

endmodule
