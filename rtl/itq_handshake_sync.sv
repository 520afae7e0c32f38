// Word handshake between clock domains

module itq_handshake_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,
  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  typedef enum logic [1:0] {
    LINK_RAISED,
    LINK_LOWERED,
    LINK_UP
  } link_state_t;

  // Source side
  link_state_t      source_state;
  logic             source_restart;
  logic             source_hold;
  logic             source_request;
  logic [WIDTH-1:0] source_word;
  logic             source_quiet;
  logic             acknowledge_seen;
  logic             destination_restart_seen;
  logic             destination_hold_seen;

  // Destination side
  link_state_t      destination_state;
  logic             destination_restart;
  logic             destination_hold;
  logic             destination_acknowledge;
  logic             destination_quiet;
  logic             destination_capture;
  logic             request_seen;
  logic             source_restart_seen;
  logic             source_hold_seen;

  // Synchronize toward the destination
  itq_sync_bit request_sync (
    .clk      (destination_clk),
    .reset    (destination_reset),
    .data_in  (source_request),
    .data_out (request_seen)
  );

  itq_sync_bit source_restart_sync (
    .clk      (destination_clk),
    .reset    (destination_reset),
    .data_in  (source_restart),
    .data_out (source_restart_seen)
  );

  itq_sync_bit source_hold_sync (
    .clk      (destination_clk),
    .reset    (destination_reset),
    .data_in  (source_hold),
    .data_out (source_hold_seen)
  );

  // Synchronize toward the source
  itq_sync_bit acknowledge_sync (
    .clk      (source_clk),
    .reset    (source_reset),
    .data_in  (destination_acknowledge),
    .data_out (acknowledge_seen)
  );

  itq_sync_bit destination_restart_sync (
    .clk      (source_clk),
    .reset    (source_reset),
    .data_in  (destination_restart),
    .data_out (destination_restart_seen)
  );

  itq_sync_bit destination_hold_sync (
    .clk      (source_clk),
    .reset    (source_reset),
    .data_in  (destination_hold),
    .data_out (destination_hold_seen)
  );

  // A reset on either side restarts the link. The side that was reset raises its restart line until the
  // other side answers with hold, then lowers it and waits for hold to fall. While a side is quiet it
  // neither loads nor captures and returns its toggle to 0, so both toggles meet at 0 with no stale
  // request left in a synchronizer.
  assign source_quiet = (source_state != LINK_UP) | destination_restart_seen | source_hold;
  // Block loads at a reset edge too, because the toggle cannot follow there and the destination may
  // still be capturing the held word.
  assign source_taken = ~source_reset & ~source_quiet & (source_request == acknowledge_seen);

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      source_state <= LINK_RAISED;
      source_restart <= 1'b1;
      source_hold <= 1'b1;
      source_request <= 1'b0;
    end else begin
      source_hold <= destination_restart_seen;

      // Step through the restart
      case (source_state)
        LINK_RAISED: begin
          if (destination_hold_seen) begin
            source_state <= LINK_LOWERED;
            source_restart <= 1'b0;
          end
        end
        LINK_LOWERED: begin
          if (!destination_hold_seen) begin
            source_state <= LINK_UP;
          end
        end
        default: begin
        end
      endcase

      // Toggle the request with every new word
      if (source_quiet) begin
        source_request <= 1'b0;
      end else if (source_taken) begin
        source_request <= ~source_request;
      end
    end
  end

  // The word only changes together with the request toggle, so it is stable whenever the destination
  // can capture it. The lines cross unsynchronized under a max-delay bound for that reason.
  always_ff @(posedge source_clk) begin
    if (source_taken) begin
      source_word <= source_data;
    end
  end

  assign destination_quiet = (destination_state != LINK_UP) | source_restart_seen | destination_hold;
  assign destination_capture = ~destination_quiet & (request_seen != destination_acknowledge);

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_state <= LINK_RAISED;
      destination_restart <= 1'b1;
      destination_hold <= 1'b1;
      destination_acknowledge <= 1'b0;
      destination_valid <= 1'b0;
    end else begin
      destination_hold <= source_restart_seen;
      destination_valid <= destination_capture;

      // Step through the restart
      case (destination_state)
        LINK_RAISED: begin
          if (source_hold_seen) begin
            destination_state <= LINK_LOWERED;
            destination_restart <= 1'b0;
          end
        end
        LINK_LOWERED: begin
          if (!source_hold_seen) begin
            destination_state <= LINK_UP;
          end
        end
        default: begin
        end
      endcase

      // Answer every captured word
      if (destination_quiet) begin
        destination_acknowledge <= 1'b0;
      end else if (destination_capture) begin
        destination_acknowledge <= ~destination_acknowledge;
      end
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_capture) begin
      destination_data <= source_word;
    end
  end

endmodule
