// Result router

module itq_result_router (
  input  logic         clk,
  input  logic         reset,
  input  logic         result_valid,
  input  logic [121:0] result_data,
  output logic         result_ready,
  input  logic [7:0]   result_credit,
  output logic [7:0]   bus_result_valid,
  output logic [118:0] bus_result_data
);

  localparam int CREDITS = 8;

  logic            in_fire;
  logic            spare_valid;
  logic            spare_valid_next;
  logic [121:0]    spare_data;
  logic            candidate_valid;
  logic [121:0]    candidate_data;
  logic [2:0]      target;
  logic            send;
  logic [7:0]      send_slice;
  logic [7:0][3:0] credit;
  logic [7:0]      has_credit;

  // Take the port word, or the spare when a word is waiting
  // Ready is low while the spare holds a word, so the port and the spare never compete.
  assign in_fire = result_valid & result_ready;
  assign candidate_valid = spare_valid | in_fire;
  assign candidate_data = spare_valid ? spare_data : result_data;
  assign target = candidate_data[113:111];

  // Send when the owning slice has a result slot
  assign send = candidate_valid & has_credit[target];
  assign send_slice = send ? (8'b1 << target) : '0;
  assign spare_valid_next = candidate_valid & ~send;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
      result_ready <= 1'b0;
      bus_result_valid <= '0;
    end else begin
      spare_valid <= spare_valid_next;
      result_ready <= ~spare_valid_next;
      bus_result_valid <= send_slice;
    end
  end

  // Load the bus word every cycle, since the slices read it only with its valid
  // With the word loaded on send, the port's slice number fanned out to 119 enables, and the west-end input ports
  // missed setup by 90 ps after the top's tree.
  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= result_data;
    end
    bus_result_data <= {candidate_data[121:114], candidate_data[110:0]};
  end

  // Track result credits per slice
  for (genvar i = 0; i < 8; i++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[i] <= 4'(CREDITS);
        has_credit[i] <= 1'b1;
      end else if (send_slice[i] != result_credit[i]) begin
        credit[i] <= send_slice[i] ? credit[i] - 4'd1 : credit[i] + 4'd1;
        has_credit[i] <= ~send_slice[i] | (credit[i] != 4'd1);
      end
    end
  end

endmodule
