// Ring registers and their crossings

module itq_register_block (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [6:0]  ring_station,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        clk,
  input  logic        reset,
  output logic        config_valid,
  output logic        enable,
  output logic [7:0]  fill_threshold,
  output logic [7:0]  age_limit,
  input  logic        pair_accepted,
  input  logic        batch_sent,
  input  logic        hit_accepted,
  input  logic [2:0]  error_set
);

  logic [19:0] ring_config_word;
  logic        ring_config_taken;
  logic        core_config_landed;
  logic [19:0] core_config_word;
  logic [98:0] core_status_word;
  logic [98:0] ring_status_word;

  itq_ring_node node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_station   (ring_station),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_word    (ring_config_word),
    .config_taken   (ring_config_taken),
    .status_word    (ring_status_word)
  );

  // Configuration, ring to core
  itq_handshake_sync #(
    .WIDTH (20)
  ) config_sync (
    .source_clk        (ring_clk),
    .source_reset      (ring_reset),
    .source_data       (ring_config_word),
    .source_taken      (ring_config_taken),
    .destination_clk   (clk),
    .destination_reset (reset),
    .destination_valid (core_config_landed),
    .destination_data  (core_config_word)
  );

  // Status and counters, core to ring. The captured word is the mirror that reads answer from.
  /* verilator lint_off PINCONNECTEMPTY */
  itq_handshake_sync #(
    .WIDTH (99)
  ) status_sync (
    .source_clk        (clk),
    .source_reset      (reset),
    .source_data       (core_status_word),
    .source_taken      (),
    .destination_clk   (ring_clk),
    .destination_reset (ring_reset),
    .destination_valid (),
    .destination_data  (ring_status_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  itq_core_registers core (
    .clk            (clk),
    .reset          (reset),
    .config_landed  (core_config_landed),
    .config_word    (core_config_word),
    .config_valid   (config_valid),
    .enable         (enable),
    .fill_threshold (fill_threshold),
    .age_limit      (age_limit),
    .pair_accepted  (pair_accepted),
    .batch_sent     (batch_sent),
    .hit_accepted   (hit_accepted),
    .error_set      (error_set),
    .status_word    (core_status_word)
  );

endmodule
