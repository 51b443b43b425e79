// Segment motion estimator

module motion_estimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              angle_start,
  input  logic              angle_first,
  input  logic              pixel_valid,
  input  logic signed [15:0] pixel_value,
  input  logic [4:0]        pixel_line,
  input  logic [6:0]        pixel_position,
  output logic              reference_request,
  output logic              reference_bank,
  output logic [8:0]        reference_address,
  input  logic              reference_valid,
  input  logic [63:0]       reference_data,
  output logic              shift_valid,
  output logic signed [5:0] shift_value,
  output logic [4:0]        shift_line,
  output logic [1:0]        shift_segment,
  output logic              busy
);

  localparam int LATENCY_LIMIT = 18;

  logic              first_angle;
  logic              correlate;
  logic [5:0]        next_word;
  logic [4:0]        next_line;
  logic [1:0]        response_slot;
  logic [2:0]        outstanding;
  logic [63:0]       reference_word [4];
  logic [3:0]        slot_enable;
  logic [3:0]        slot_clk;
  logic [6:0]        window_position;
  logic [15:0]       window_input;

  // Latch the angle type
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_angle <= 1'b1;
    end else if (angle_start) begin
      first_angle <= angle_first;
    end
  end

  assign correlate = pixel_valid && !first_angle;

  // Request the next reference word four pixels ahead
  // Word 0 of the next segment is requested at pixel 28, before this segment's
  // write-back can make a write to that word pending.
  assign next_word = 6'(pixel_position[6:2]) + 6'd1;
  assign next_line = pixel_line + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_request <= 1'b0;
      reference_bank    <= 1'b0;
      reference_address <= '0;
    end else if (angle_start) begin
      reference_request <= !angle_first;
      reference_bank    <= 1'b0;
      reference_address <= '0;
    end else if (correlate && pixel_position[1:0] == 2'd0) begin
      if (next_word[5]) begin
        reference_request <= (pixel_line != 5'd31);
        reference_bank    <= next_line[0];
        reference_address <= {next_line[4:1], 5'd0};
      end else begin
        reference_request <= 1'b1;
        reference_bank    <= pixel_line[0];
        reference_address <= {pixel_line[4:1], next_word[4:0]};
      end
    end else begin
      reference_request <= 1'b0;
    end
  end

  // Store returned words by word index modulo four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_slot <= '0;
    end else if (angle_start) begin
      response_slot <= '0;
    end else if (reference_valid) begin
      response_slot <= response_slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (reference_request && !reference_valid) begin
      outstanding <= outstanding + 3'd1;
    end else if (!reference_request && reference_valid) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_enable[slot] = reference_valid && (response_slot == 2'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [63:0] stored;

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= reference_data;
      end
    end

    assign reference_word[slot] = stored;
  end

  // Select reference position i + 1 for the lag window
  assign window_position = pixel_position + 7'd1;

  always_comb begin
    window_input = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (window_position[3:0] == 4'(4 * slot + lane)) begin
          window_input = reference_word[slot][16 * lane +: 16];
        end
      end
    end
  end

  // Input stage with the lag window r[i-1], r[i], r[i+1]
  logic               clk_input;
  logic               input_valid;
  logic signed [15:0] new_pixel;
  logic signed [15:0] window [3];

  clock_gate u_gate_input (.clk(clk), .enable(correlate), .test_enable(scan_en), .gated_clk(clk_input));

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      new_pixel <= '0;
      window[0] <= '0;
      window[1] <= '0;
      window[2] <= '0;
    end else begin
      new_pixel <= pixel_value;
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window_input;
    end
  end

  // Only segment positions 2 to 30 enter the sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= correlate && pixel_position[4:0] >= 5'd2 && pixel_position[4:0] <= 5'd30;
    end
  end

  // Share one multiplier across the three lags, one lag per cycle
  logic [1:0]         lag_step;
  logic               lag_valid;
  logic signed [15:0] lag_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_step <= '0;
    end else begin
      lag_step <= {lag_step[0], input_valid};
    end
  end

  assign lag_valid = input_valid || lag_step != 2'd0;

  always_comb begin
    lag_reference = window[0];
    if (lag_step[0]) begin
      lag_reference = window[1];
    end else if (lag_step[1]) begin
      lag_reference = window[2];
    end
  end

  // Multiply in four nibble products
  logic               clk_nibble;
  logic               nibble_valid;
  logic signed [20:0] nibble [4];

  clock_gate u_gate_nibble (.clk(clk), .enable(lag_valid), .test_enable(scan_en), .gated_clk(clk_nibble));

  always_ff @(posedge clk_nibble or negedge rst_n) begin
    if (!rst_n) begin
      nibble[0] <= '0;
      nibble[1] <= '0;
      nibble[2] <= '0;
      nibble[3] <= '0;
    end else begin
      nibble[0] <= 21'(new_pixel) * $signed({1'b0, lag_reference[3:0]});
      nibble[1] <= 21'(new_pixel) * $signed({1'b0, lag_reference[7:4]});
      nibble[2] <= 21'(new_pixel) * $signed({1'b0, lag_reference[11:8]});
      nibble[3] <= 21'(new_pixel) * 21'($signed(lag_reference[15:12]));
    end
  end

  // Add nibble pairs
  logic               clk_half;
  logic               half_valid;
  logic signed [24:0] half_low;
  logic signed [24:0] half_high;

  clock_gate u_gate_half (.clk(clk), .enable(nibble_valid), .test_enable(scan_en), .gated_clk(clk_half));

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      half_low  <= '0;
      half_high <= '0;
    end else begin
      half_low  <= 25'(nibble[0]) + (25'(nibble[1]) <<< 4);
      half_high <= 25'(nibble[2]) + (25'(nibble[3]) <<< 4);
    end
  end

  // Form the full product
  logic               clk_product;
  logic               product_valid;
  logic signed [31:0] product;

  clock_gate u_gate_product (.clk(clk), .enable(half_valid), .test_enable(scan_en), .gated_clk(clk_product));

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 32'(half_low) + (32'(half_high) <<< 8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_valid  <= 1'b0;
      half_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      nibble_valid  <= lag_valid;
      half_valid    <= nibble_valid;
      product_valid <= half_valid;
    end
  end

  // Accumulate the lag sums, cleared when the fit takes them
  logic [2:0]         segment_end;
  logic [4:0]         segment_line;
  logic [1:0]         segment_index;
  logic               fit_start;
  logic signed [35:0] lag_sum [3];

  // Start the fit three cycles after pixel 31, when the last product of pixel 30 has been added
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_end   <= '0;
      segment_line  <= '0;
      segment_index <= '0;
    end else begin
      segment_end <= {segment_end[1:0], pixel_valid && pixel_position[4:0] == 5'd31};
      if (pixel_valid && pixel_position[4:0] == 5'd31) begin
        segment_line  <= pixel_line;
        segment_index <= pixel_position[6:5];
      end
    end
  end

  assign fit_start = segment_end[2];

  // Rotate the three sums through one adder, back in lag order after each pixel
  logic clk_sum;

  clock_gate u_gate_sum (.clk(clk), .enable(product_valid || fit_start), .test_enable(scan_en), .gated_clk(clk_sum));

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      lag_sum[0] <= '0;
      lag_sum[1] <= '0;
      lag_sum[2] <= '0;
    end else if (fit_start) begin
      lag_sum[0] <= '0;
      lag_sum[1] <= '0;
      lag_sum[2] <= '0;
    end else begin
      lag_sum[0] <= lag_sum[1];
      lag_sum[1] <= lag_sum[2];
      lag_sum[2] <= lag_sum[0] + 36'(product);
    end
  end

  // Fit numerator and curvature
  // The fit stage registers the numerator's magnitude and sign and the
  // curvature's negation (the depth) and sign, so that loading the divider
  // takes one addition: in the routed top, negating both terms and adding
  // them in the load cycle took 7.9 ns at the slow corner.
  logic               clk_fit;
  logic               fit_valid;
  logic signed [36:0] numerator;
  logic signed [36:0] numerator_reversed;
  logic signed [37:0] curvature;
  logic signed [37:0] curvature_negated;
  logic [35:0]        magnitude;
  logic [36:0]        depth;
  logic               numerator_negative;
  logic               curvature_negative;

  assign numerator          = 37'(lag_sum[0]) - 37'(lag_sum[2]);
  assign numerator_reversed = 37'(lag_sum[2]) - 37'(lag_sum[0]);
  assign curvature          = 38'(lag_sum[0]) - (38'(lag_sum[1]) <<< 1) + 38'(lag_sum[2]);
  assign curvature_negated  = (38'(lag_sum[1]) <<< 1) - 38'(lag_sum[0]) - 38'(lag_sum[2]);

  clock_gate u_gate_fit (.clk(clk), .enable(fit_start), .test_enable(scan_en), .gated_clk(clk_fit));

  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      magnitude          <= '0;
      depth              <= '0;
      numerator_negative <= 1'b0;
      curvature_negative <= 1'b0;
    end else begin
      magnitude          <= numerator[36] ? numerator_reversed[35:0] : numerator[35:0];
      depth              <= curvature_negated[36:0];
      numerator_negative <= numerator[36];
      curvature_negative <= curvature[37];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= fit_start;
    end
  end

  // Divide (16 |n| + d) by 2 d, five quotient bits
  logic        clk_divide;
  logic        divide_load;
  logic        divide_active;
  logic [2:0]  divide_count;
  logic [41:0] remainder;
  logic [41:0] divisor;
  logic [4:0]  quotient;
  logic        no_peak;
  logic        negative;
  logic        divide_done;

  assign divide_load = fit_valid;

  clock_gate u_gate_divide (.clk(clk), .enable(divide_load || divide_active), .test_enable(scan_en), .gated_clk(clk_divide));

  always_ff @(posedge clk_divide or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor   <= '0;
      quotient  <= '0;
      no_peak   <= 1'b1;
      negative  <= 1'b0;
    end else if (divide_load) begin
      remainder <= 42'({magnitude, 4'd0}) + 42'(depth);
      divisor   <= {depth, 5'd0};
      quotient  <= '0;
      no_peak   <= !curvature_negative || first_angle;
      negative  <= numerator_negative;
    end else if (remainder >= divisor) begin
      remainder <= remainder - divisor;
      divisor   <= divisor >> 1;
      quotient  <= {quotient[3:0], 1'b1};
    end else begin
      divisor  <= divisor >> 1;
      quotient <= {quotient[3:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active <= 1'b0;
      divide_count  <= '0;
      divide_done   <= 1'b0;
    end else begin
      divide_done <= divide_active && divide_count == 3'd4;
      if (divide_load) begin
        divide_active <= 1'b1;
        divide_count  <= '0;
      end else if (divide_active) begin
        divide_active <= (divide_count != 3'd4);
        divide_count  <= divide_count + 3'd1;
      end
    end
  end

  // Clamp to one pixel and apply the sign
  logic [4:0] shift_magnitude;

  assign shift_magnitude = quotient[4] ? 5'd16 : {1'b0, quotient[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid   <= 1'b0;
      shift_value   <= '0;
      shift_line    <= '0;
      shift_segment <= '0;
    end else begin
      shift_valid <= divide_done;
      if (divide_done) begin
        shift_line    <= segment_line;
        shift_segment <= segment_index;
        if (no_peak) begin
          shift_value <= '0;
        end else if (negative) begin
          shift_value <= 6'(shift_magnitude);
        end else begin
          shift_value <= -6'(shift_magnitude);
        end
      end
    end
  end

  assign busy = lag_valid | nibble_valid | half_valid | product_valid
              | (segment_end != 3'd0) | fit_valid | divide_active | divide_done | (outstanding != 3'd0);

  // Check the shift latency and the reference supply
  logic [4:0]  latency;
  logic        latency_running;
  logic [12:0] words_received;
  logic [12:0] word_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency         <= '0;
      latency_running <= 1'b0;
    end else if (pixel_valid && pixel_position[4:0] == 5'd31) begin
      latency         <= 5'd1;
      latency_running <= 1'b1;
    end else if (latency_running) begin
      latency <= latency + 5'd1;
      if (shift_valid) begin
        latency_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_received <= '0;
    end else if (angle_start) begin
      words_received <= '0;
    end else if (reference_valid) begin
      words_received <= words_received + 13'd1;
    end
  end

  assign word_needed = 13'({pixel_line, 5'd0}) + 13'(window_position[6:2]);

  // Check nothing until reset has been seen. With a random start the
  // design runs for a cycle before its reset acts, and the checks would
  // judge that state.
  logic checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (shift_valid) begin
        assert (latency_running && latency <= 5'(LATENCY_LIMIT))
          else $error("motion_estimator: shift %0d cycles after the last pixel", latency);
      end
      if (latency_running) begin
        assert (latency <= 5'(LATENCY_LIMIT))
          else $error("motion_estimator: shift later than %0d cycles", LATENCY_LIMIT);
      end
      if (correlate && pixel_position[4:0] != 5'd31) begin
        assert (word_needed < words_received)
          else $error("motion_estimator: reference word %0d not yet read", word_needed);
      end
      if (pixel_valid && pixel_position[4:0] == 5'd31) begin
        assert (!latency_running)
          else $error("motion_estimator: segment ended before the previous shift");
      end
    end
  end

endmodule
