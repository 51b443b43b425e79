// Broadcast launch stage

module broadcast_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cap_start_in,
  input  logic        beam_pixel_in,
  input  logic        beam_line_start_in,
  input  logic [23:0] beam_tx_delay_in,
  input  logic        beam_seed_valid_in,
  input  logic [6:0]  beam_seed_index_in,
  input  logic [31:0] beam_seed_data_in,
  input  logic        bist_enable_in,
  input  logic [8:0]  bist_address_in,
  input  logic        bist_write_in,
  input  logic        bist_read_in,
  input  logic        bist_background_in,
  input  logic        bist_compare_in,

  output logic        group_rst_n,
  output logic        cap_start,
  output logic        beam_pixel,
  output logic        beam_line_start,
  output logic [23:0] beam_tx_delay,
  output logic        beam_seed_valid,
  output logic [6:0]  beam_seed_index,
  output logic [31:0] beam_seed_data,
  output logic        bist_enable,
  output logic [8:0]  bist_address,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_background,
  output logic        bist_compare
);

  logic reset_stage;
  logic delay_clk;
  logic seed_clk;

  // Release partition reset one cycle after the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
    end
  end

  // Scan shift must never reset the partitions, so test mode takes the pin
  assign group_rst_n = test_mode ? rst_pin_n : reset_stage;

  // Launch strobes and BIST commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start       <= 1'b0;
      beam_pixel      <= 1'b0;
      beam_line_start <= 1'b0;
      beam_seed_valid <= 1'b0;
      bist_enable     <= 1'b0;
      bist_address    <= '0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_background <= 1'b0;
      bist_compare    <= 1'b0;
    end else begin
      cap_start       <= cap_start_in;
      beam_pixel      <= beam_pixel_in;
      beam_line_start <= beam_line_start_in;
      beam_seed_valid <= beam_seed_valid_in;
      bist_enable     <= bist_enable_in;
      bist_address    <= bist_address_in;
      bist_write      <= bist_write_in;
      bist_read       <= bist_read_in;
      bist_background <= bist_background_in;
      bist_compare    <= bist_compare_in;
    end
  end

  // Load the transmit delay with its pixel only
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (beam_pixel_in),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_tx_delay <= '0;
    end else begin
      beam_tx_delay <= beam_tx_delay_in;
    end
  end

  // Load the seed bus with its beats only
  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (beam_seed_valid_in),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_seed_index <= '0;
      beam_seed_data  <= '0;
    end else begin
      beam_seed_index <= beam_seed_index_in;
      beam_seed_data  <= beam_seed_data_in;
    end
  end

endmodule
