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
  logic             source_clear;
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
  logic             destination_clear;
  logic             request_seen;
  logic             source_restart_seen;
  logic             source_hold_seen;

  // Synchronize toward the destination
  // The toggles' synchronizers have no reset. A reset asserted within the setup window of an edge could clear
  // one of them and not the state, and so fake a toggle. Until the link is up again they can only prolong hold.
  itq_sync_bit #(
    .RESET (1'b0)
  ) request_sync (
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
  itq_sync_bit #(
    .RESET (1'b0)
  ) acknowledge_sync (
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

  // A reset on either side restarts the link. The side that was reset raises its restart line and keeps its
  // toggle until the other side answers with hold, then returns the toggle to 0 as it lowers the restart, so
  // the toggle never moves before the restart is seen. A side that sees the other's restart returns its toggle
  // to 0 at once. Each side is quiet while it sees a restart or a hold, and holds until the restart and the
  // toggle it sees are both low, because the two cross in separate synchronizers. A core reset during a
  // restart can take a stale hold as its answer, which is why the core reset has a minimum gap.
  assign source_quiet = (source_state != LINK_UP) | destination_restart_seen | source_hold
                      | destination_hold_seen;

  // Only registered state gates a load, never the reset itself, which is asserted asynchronously
  assign source_taken = ~source_quiet & (source_request == acknowledge_seen);
  assign source_clear = (source_state == LINK_RAISED) ? destination_hold_seen : source_quiet;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      source_state <= LINK_RAISED;
      source_restart <= 1'b1;
      source_hold <= 1'b1;
    end else begin
      source_hold <= destination_restart_seen | (source_hold & acknowledge_seen);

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
    end
  end

  // Toggle the request with every new word. The request has no reset: it keeps its value through a reset
  // until the destination has answered the restart.
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      source_request <= 1'b0;
    end else if (source_taken) begin
      source_request <= ~source_request;
    end
  end

  // The word only changes together with the request toggle, so it is stable whenever the destination
  // can capture it. The lines cross unsynchronized under a max-delay bound for that reason.
  always_ff @(posedge source_clk) begin
    if (source_taken) begin
      source_word <= source_data;
    end
  end

  assign destination_quiet = (destination_state != LINK_UP) | source_restart_seen | destination_hold
                           | source_hold_seen;
  assign destination_capture = ~destination_quiet & (request_seen != destination_acknowledge);
  assign destination_clear = (destination_state == LINK_RAISED) ? source_hold_seen : destination_quiet;

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_state <= LINK_RAISED;
      destination_restart <= 1'b1;
      destination_hold <= 1'b1;
    end else begin
      destination_hold <= source_restart_seen | (destination_hold & request_seen);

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
    end
  end

  // Answer every captured word. The acknowledge has no reset, for the same reason as the request.
  always_ff @(posedge destination_clk) begin
    if (destination_clear) begin
      destination_acknowledge <= 1'b0;
    end else if (destination_capture) begin
      destination_acknowledge <= ~destination_acknowledge;
    end
  end

  // Land the word with its acknowledge, also at the edge at which a reset is asserted
  always_ff @(posedge destination_clk) begin
    destination_valid <= destination_capture;
  end

  // The captured word reads 0 while this side is in reset and while the source restarts, so it never shows
  // a word from before a reset of either side, nor its contents at power-up. A capture at the edge at which
  // the reset is asserted still lands, so that the word and its acknowledge agree.
  always_ff @(posedge destination_clk) begin
    if (destination_capture) begin
      destination_data <= source_word;
    end else if (destination_reset | source_restart_seen) begin
      destination_data <= '0;
    end
  end

endmodule
