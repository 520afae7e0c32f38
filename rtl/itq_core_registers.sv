// Core-side configuration and status

module itq_core_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_landed,
  input  logic [19:0] config_word,
  output logic        config_valid,
  output logic        enable,
  output logic [7:0]  fill_threshold,
  output logic [7:0]  age_limit,
  input  logic        pair_accepted,
  input  logic        batch_sent,
  input  logic        hit_accepted,
  input  logic [2:0]  error_set,
  output logic [98:0] status_word
);

  logic        word_enable;
  logic [7:0]  word_fill_threshold;
  logic [7:0]  word_age_limit;
  logic [2:0]  word_clear_mask;
  logic [2:0]  clear_mask;
  logic [2:0]  error_status;
  logic [31:0] pair_count;
  logic [31:0] batch_count;
  logic [31:0] hit_count;

  assign {word_enable, word_fill_threshold, word_age_limit, word_clear_mask} = config_word;
  assign clear_mask = config_landed ? word_clear_mask : 3'd0;

  // Take each configuration word as it lands
  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
      enable <= 1'b1;
      fill_threshold <= 8'd32;
      age_limit <= 8'd64;
    end else if (config_landed) begin
      config_valid <= 1'b1;
      enable <= word_enable;
      fill_threshold <= word_fill_threshold;
      age_limit <= word_age_limit;
    end
  end

  // Clear before set, so an error in the landing cycle stays
  always_ff @(posedge clk) begin
    if (reset) begin
      error_status <= 3'd0;
    end else begin
      error_status <= (error_status & ~clear_mask) | error_set;
    end
  end

  // Count events, wrapping
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_count <= 32'd0;
      batch_count <= 32'd0;
      hit_count <= 32'd0;
    end else begin
      if (pair_accepted) begin
        pair_count <= pair_count + 32'd1;
      end
      if (batch_sent) begin
        batch_count <= batch_count + 32'd1;
      end
      if (hit_accepted) begin
        hit_count <= hit_count + 32'd1;
      end
    end
  end

  assign status_word = {error_status, pair_count, batch_count, hit_count};

endmodule
