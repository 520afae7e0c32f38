// Directory credit counter

module itq_directory_credit #(
  parameter int LIMIT = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic give,
  output logic available,
  output logic available_kept,
  output logic available_taken
);

  localparam int WIDTH = $clog2(LIMIT + 1);

  // Count the take a cycle late
  // The take arrives at the end of the directory's decision loop, so it only selects the next
  // availability. The count catches up a cycle later, and the level allows for that take in flight.
  logic             take_late;
  logic [WIDTH-1:0] count;
  logic [WIDTH:0]   level;

  assign level = (WIDTH + 1)'(count) + (WIDTH + 1)'(give) - (WIDTH + 1)'(take_late);
  assign available_kept = (level != '0);
  assign available_taken = (level > (WIDTH + 1)'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      take_late <= 1'b0;
      count <= WIDTH'(LIMIT);
      available <= 1'b1;
    end else begin
      take_late <= take;
      count <= level[WIDTH-1:0];
      available <= take ? available_taken : available_kept;
    end
  end

endmodule
