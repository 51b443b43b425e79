// Full pixel sum and scaling

module pixel_sum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         sum_valid,
  input  logic [19:0]        sum_data0,
  input  logic [19:0]        sum_data1,
  input  logic [19:0]        sum_data2,
  input  logic [19:0]        sum_data3,
  input  logic               angle_start,
  input  logic [2:0]         scale_shift,
  output logic               pixel_valid,
  output logic signed [15:0] pixel_value,
  output logic [4:0]         pixel_line,
  output logic [6:0]         pixel_position,
  output logic               busy
);

  logic               capture_valid;
  logic signed [19:0] capture_data [4];
  logic               pair_valid;
  logic signed [20:0] pair_sum_low;
  logic signed [20:0] pair_sum_high;
  logic               total_valid;
  logic signed [21:0] total;
  logic               rounded_valid;
  logic signed [22:0] rounded;
  logic [2:0]         shift;
  logic [11:0]        pixel_count;
  logic signed [22:0] bias;
  logic signed [22:0] shifted;
  logic signed [15:0] saturated;

  logic clk_capture;
  logic clk_pair;
  logic clk_total;
  logic clk_rounded;
  logic clk_output;

  // Gate each stage on its input valid
  clock_gate u_gate_capture (.clk(clk), .enable(sum_valid[0]), .test_enable(scan_en), .gated_clk(clk_capture));
  clock_gate u_gate_pair    (.clk(clk), .enable(capture_valid), .test_enable(scan_en), .gated_clk(clk_pair));
  clock_gate u_gate_total   (.clk(clk), .enable(pair_valid),    .test_enable(scan_en), .gated_clk(clk_total));
  clock_gate u_gate_rounded (.clk(clk), .enable(total_valid),   .test_enable(scan_en), .gated_clk(clk_rounded));
  clock_gate u_gate_output  (.clk(clk), .enable(rounded_valid), .test_enable(scan_en), .gated_clk(clk_output));

  // Track stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      pair_valid    <= 1'b0;
      total_valid   <= 1'b0;
      rounded_valid <= 1'b0;
      pixel_valid   <= 1'b0;
    end else begin
      capture_valid <= sum_valid[0];
      pair_valid    <= capture_valid;
      total_valid   <= pair_valid;
      rounded_valid <= total_valid;
      pixel_valid   <= rounded_valid;
    end
  end

  // Capture the four partials
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      capture_data[0] <= '0;
      capture_data[1] <= '0;
      capture_data[2] <= '0;
      capture_data[3] <= '0;
    end else begin
      capture_data[0] <= sum_data0;
      capture_data[1] <= sum_data1;
      capture_data[2] <= sum_data2;
      capture_data[3] <= sum_data3;
    end
  end

  // Add pairs
  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum_low  <= '0;
      pair_sum_high <= '0;
    end else begin
      pair_sum_low  <= 21'(capture_data[0]) + 21'(capture_data[1]);
      pair_sum_high <= 21'(capture_data[2]) + 21'(capture_data[3]);
    end
  end

  // Add to the full pixel
  always_ff @(posedge clk_total or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= 22'(pair_sum_low) + 22'(pair_sum_high);
    end
  end

  // Latch the scale shift for the angle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (angle_start) begin
      shift <= scale_shift;
    end
  end

  // Add the rounding bias
  always_comb begin
    bias = '0;
    if (shift != 3'd0) begin
      bias[5'(shift) - 5'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk_rounded or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= 23'(total) + bias;
    end
  end

  // Shift and saturate
  assign shifted = rounded >>> shift;

  always_comb begin
    if (shifted > 23'sd32767) begin
      saturated = 16'sh7fff;
    end else if (shifted < -23'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = shifted[15:0];
    end
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      pixel_value <= '0;
    end else begin
      pixel_value <= saturated;
    end
  end

  // Count pixels in line order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else if (angle_start) begin
      pixel_count <= '0;
    end else if (pixel_valid) begin
      pixel_count <= pixel_count + 12'd1;
    end
  end

  assign pixel_line     = pixel_count[11:7];
  assign pixel_position = pixel_count[6:0];

  assign busy = capture_valid | pair_valid | total_valid | rounded_valid | pixel_valid;

  // Partitions deliver in lockstep
  // Check nothing until reset has been seen. With a random start the
  // design runs for a cycle before its reset acts, and the checks would
  // judge that state.
  logic checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (sum_valid == 4'b0000 || sum_valid == 4'b1111)
        else $error("pixel_sum: partial sums out of step (%b)", sum_valid);
    end
  end

endmodule
