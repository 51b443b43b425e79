// Compound accumulator and bank ports

module compound_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               angle_start,
  input  logic               angle_first,
  input  logic               angle_last,
  input  logic               shift_valid,
  input  logic signed [5:0]  shift_value,
  input  logic [4:0]         shift_line,
  input  logic [1:0]         shift_segment,
  output logic [3:0]         buffer_read_word,
  input  logic [63:0]        buffer_read_data,
  output logic               buffer_release,
  input  logic               reference_request,
  input  logic               reference_bank,
  input  logic [8:0]         reference_address,
  output logic               reference_valid,
  output logic [63:0]        reference_data,
  input  logic               drain_request,
  input  logic               drain_bank,
  input  logic [8:0]         drain_address,
  output logic               drain_grant,
  output logic               drain_valid,
  output logic [63:0]        drain_data,
  output logic               angle_written,
  output logic               frame_closed,
  input  logic               sum_busy,
  input  logic               buffer_empty,
  input  logic               estimator_busy,
  output logic               pipeline_empty,
  input  logic               bist_enable,
  input  logic [8:0]         bist_address,
  input  logic               bist_write,
  input  logic               bist_read,
  input  logic               bist_background,
  input  logic               bist_compare,
  output logic [1:0]         bist_fail
);

  // Angle flags
  logic first_angle;
  logic last_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_angle <= 1'b1;
      last_angle  <= 1'b0;
    end else if (angle_start) begin
      first_angle <= angle_first;
      last_angle  <= angle_last;
    end
  end

  // Decode the shift into whole pixels and sixteenths
  logic signed [1:0] shift_whole;
  logic [3:0]        shift_fraction;
  logic signed [4:0] start_word;
  logic signed [4:0] end_word;

  assign shift_whole    = 2'(shift_value >>> 4);
  assign shift_fraction = shift_value[3:0];

  always_comb begin
    start_word = 5'sd0;
    if (shift_whole == -2'sd1 && shift_segment != 2'd0) begin
      start_word = -5'sd1;
    end
    end_word = 5'sd7;
    if ((shift_whole == 2'sd1 || (shift_whole == 2'sd0 && shift_fraction != 4'd0)) && shift_segment != 2'd3) begin
      end_word = 5'sd8;
    end
  end

  // Step through the words, four cycles each
  // A word reads its two buffer words in phases 0 and 1, forms its main terms
  // and reads the bank in phase 2, and forms its next terms in phase 3. Its
  // contributions follow in the next phase 0 and its bank write in phase 1.
  // The bank is left free in phases 0 and 3 for reference and drain reads.
  logic              active;
  logic              flush;
  logic [1:0]        phase;
  logic signed [4:0] word;
  logic signed [4:0] last_word;
  logic [4:0]        line;
  logic [1:0]        segment;
  logic signed [1:0] whole;
  logic [3:0]        fraction;
  logic [3:0]        base;
  logic              write_ready;
  logic              segment_done;
  logic [4:0]        write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      flush     <= 1'b0;
      phase     <= '0;
      word      <= '0;
      last_word <= '0;
      line      <= '0;
      segment   <= '0;
      whole     <= '0;
      fraction  <= '0;
    end else if (shift_valid) begin
      active    <= 1'b1;
      flush     <= 1'b0;
      phase     <= '0;
      word      <= start_word;
      last_word <= end_word;
      line      <= shift_line;
      segment   <= shift_segment;
      whole     <= shift_whole;
      fraction  <= shift_fraction;
    end else if (active) begin
      phase <= phase + 2'd1;
      if (flush && phase == 2'd1) begin
        active <= 1'b0;
        flush  <= 1'b0;
        phase  <= '0;
      end else if (!flush && phase == 2'd3) begin
        word <= word + 5'sd1;
        if (word == last_word) begin
          flush <= 1'b1;
        end
      end
    end
  end

  assign segment_done = active && flush && phase == 2'd1;

  // Advance the buffer base by 32 pixels modulo 48
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (angle_start) begin
      base <= '0;
    end else if (segment_done) begin
      case (base)
        4'd0:    base <= 4'd8;
        4'd8:    base <= 4'd4;
        default: base <= 4'd0;
      endcase
    end
  end

  // Read the two buffer words around the target word
  logic signed [4:0] buffer_relative;
  logic signed [5:0] buffer_index;
  logic              buffer_in_segment;

  always_comb begin
    buffer_relative = word;
    if (whole != -2'sd1) begin
      buffer_relative = word - 5'sd1;
    end
    if (phase[0]) begin
      buffer_relative = buffer_relative + 5'sd1;
    end
    buffer_in_segment = (buffer_relative >= 5'sd0) && (buffer_relative <= 5'sd7);
    buffer_index = 6'($signed({2'b00, base})) + 6'(buffer_relative);
    if (buffer_index < 6'sd0) begin
      buffer_index = buffer_index + 6'sd12;
    end else if (buffer_index >= 6'sd12) begin
      buffer_index = buffer_index - 6'sd12;
    end
  end

  assign buffer_read_word = buffer_index[3:0];
  assign buffer_release   = active && !flush && phase == 2'd1 && word == last_word;

  logic        clk_window;
  logic        window_load;
  logic [63:0] window_low;
  logic [63:0] window_high;
  logic        low_valid;
  logic        high_valid;

  assign window_load = active && !flush && !phase[1];

  clock_gate u_gate_window (.clk(clk), .enable(window_load), .test_enable(scan_en), .gated_clk(clk_window));

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_low  <= '0;
      window_high <= '0;
      low_valid   <= 1'b0;
      high_valid  <= 1'b0;
    end else if (phase[0]) begin
      window_high <= buffer_read_data;
      high_valid  <= buffer_in_segment;
    end else begin
      window_low <= buffer_read_data;
      low_valid  <= buffer_in_segment;
    end
  end

  // Weight the two source pixels of each lane
  logic signed [15:0] source [8];
  logic signed [15:0] main_pixel [4];
  logic signed [15:0] next_pixel [4];
  logic [2:0]         main_offset;
  logic [4:0]         main_weight;
  logic [4:0]         next_weight;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      source[index]     = low_valid ? window_low[16 * index +: 16] : 16'sd0;
      source[index + 4] = high_valid ? window_high[16 * index +: 16] : 16'sd0;
    end
    case (whole)
      -2'sd1:  main_offset = 3'd1;
      2'sd0:   main_offset = 3'd4;
      default: main_offset = 3'd3;
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      main_pixel[lane] = source[3'(lane) + main_offset];
      next_pixel[lane] = source[3'(lane) + main_offset - 3'd1];
    end
  end

  assign main_weight = 5'd16 - 5'(fraction);
  assign next_weight = 5'(fraction);

  // Share four multipliers between the main and the next terms
  logic               term_main;
  logic               term_next;
  logic               term_done;
  logic               clk_main;
  logic               clk_next;
  logic               next_select;
  logic signed [15:0] term_pixel [4];
  logic [4:0]         term_weight;
  logic signed [20:0] term_product [4];
  logic signed [20:0] main_term [4];
  logic signed [20:0] next_term [4];
  logic [4:0]         term_word;

  assign term_main = active && !flush && phase == 2'd2;
  assign term_next = active && !flush && phase == 2'd3;

  // Choose the next term's pixel and weight one cycle ahead
  // A main-term cycle is always followed by its next-term cycle, unless a new
  // shift restarts the phases, so the multiplier inputs select from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_select <= 1'b0;
      term_weight <= '0;
    end else begin
      next_select <= term_main && !shift_valid;
      term_weight <= term_main ? next_weight : main_weight;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      term_pixel[lane]   = next_select ? next_pixel[lane] : main_pixel[lane];
      term_product[lane] = 21'(term_pixel[lane]) * $signed({1'b0, term_weight});
    end
  end

  clock_gate u_gate_main (.clk(clk), .enable(term_main), .test_enable(scan_en), .gated_clk(clk_main));
  clock_gate u_gate_next (.clk(clk), .enable(term_next), .test_enable(scan_en), .gated_clk(clk_next));

  always_ff @(posedge clk_main or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        main_term[lane] <= '0;
      end
      term_word <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        main_term[lane] <= term_product[lane];
      end
      term_word <= 5'({segment, 3'd0}) + 5'(word);
    end
  end

  always_ff @(posedge clk_next or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        next_term[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        next_term[lane] <= term_product[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_done <= 1'b0;
    end else begin
      term_done <= term_next;
    end
  end

  // Round each term and add the pair
  logic               clk_contribution;
  logic signed [17:0] contribution [4];

  clock_gate u_gate_contribution (.clk(clk), .enable(term_done), .test_enable(scan_en), .gated_clk(clk_contribution));

  always_ff @(posedge clk_contribution or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        contribution[lane] <= '0;
      end
      write_word <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        contribution[lane] <= 18'($signed(main_term[lane][20:4])) + 18'($signed(next_term[lane][20:4]))
                            + 18'({1'b0, main_term[lane][3]}) + 18'({1'b0, next_term[lane][3]});
      end
      write_word <= term_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= term_done;
    end
  end

  // Bank ports, arbitrated ahead of the port flops
  logic        write_request;
  logic        modify_request;
  logic [8:0]  write_address;
  logic [8:0]  modify_address;
  logic        reference_pending;
  logic        pending_bank;
  logic [8:0]  pending_address;
  logic [63:0] capture [2];
  logic [1:0]  reference_grant;
  logic [1:0]  drain_grant_bank;
  logic [1:0]  modify_grant;
  logic [1:0]  reference_return;
  logic [1:0]  drain_return;
  logic [1:0]  modify_return;

  assign write_request  = write_ready;
  assign write_address  = {line[4:1], write_word};
  assign modify_request = term_main && !first_angle;
  assign modify_address = {line[4:1], 5'({segment, 3'd0}) + 5'(word)};

  // Hold the reference request until its bank is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pending <= 1'b0;
    end else if (reference_request) begin
      reference_pending <= 1'b1;
    end else if (reference_grant != 2'b00) begin
      reference_pending <= 1'b0;
    end
  end

  logic [1:0] bist_fail_bank;

  // Register the BIST command once
  logic bist_compare_stage [3];
  logic bist_background_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        bist_compare_stage[stage]    <= 1'b0;
        bist_background_stage[stage] <= 1'b0;
      end
    end else begin
      bist_compare_stage[0]    <= bist_read && bist_compare;
      bist_background_stage[0] <= bist_background;
      for (int stage = 1; stage < 3; stage++) begin
        bist_compare_stage[stage]    <= bist_compare_stage[stage - 1];
        bist_background_stage[stage] <= bist_background_stage[stage - 1];
      end
    end
  end

  logic        port_enable [2];
  logic        port_write [2];
  logic        port_read [2];
  logic [8:0]  port_address [2];
  logic [63:0] port_data [2];
  logic        port_bist_enable [2];
  logic        port_bist_enable_memory [2];
  logic        port_bist_write [2];
  logic        port_bist_read [2];
  logic [8:0]  port_bist_address [2];
  logic        port_bist_data [2];
  logic [63:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [2:0]  reference_stage;
    logic [2:0]  drain_stage;
    logic [2:0]  modify_stage;
    logic        bist_stage;
    logic        clk_port_data;
    logic        clk_capture;
    logic        write_here;
    logic        modify_here;
    logic        reference_here;
    logic        drain_here;

    // Grant write, then modify read, then reference, then drain
    assign write_here     = write_request && line[0] == 1'(bank);
    assign modify_here    = modify_request && line[0] == 1'(bank);
    assign reference_here = reference_pending && reference_bank == 1'(bank);
    assign drain_here     = drain_request && drain_bank == 1'(bank);

    assign modify_grant[bank]     = modify_here && !write_here;
    assign reference_grant[bank]  = reference_here && !write_here && !modify_here;
    assign drain_grant_bank[bank] = drain_here && !write_here && !modify_here && !reference_here;

    // Load the address in every cycle
    // The address register feeds nothing but its bank's pins, not even a hold
    // path of its own, so the unbuffered net stays short. A disabled bank
    // ignores the drain address it takes when idle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable[bank]  <= 1'b0;
        port_write[bank]   <= 1'b0;
        port_read[bank]    <= 1'b0;
        port_address[bank] <= '0;
      end else begin
        port_enable[bank] <= write_here || modify_here || reference_here || drain_here;
        port_write[bank]  <= write_here;
        port_read[bank]   <= !write_here && (modify_here || reference_here || drain_here);
        if (write_here) begin
          port_address[bank] <= write_address;
        end else if (modify_here) begin
          port_address[bank] <= modify_address;
        end else if (reference_here) begin
          port_address[bank] <= reference_address;
        end else begin
          port_address[bank] <= drain_address;
        end
      end
    end

    clock_gate u_gate_port_data (.clk(clk), .enable(write_here), .test_enable(scan_en), .gated_clk(clk_port_data));

    // Saturate the lane sums of the bank's own old word
    // A bank writes only the line that it read, so each bank adds its own
    // captured word. One adder shared by both banks stood between them, and
    // its carry crossed 1.1 mm of wire from one bank's pins and back.
    logic [63:0] captured;
    logic [63:0] old_word;
    logic [63:0] new_word;

    assign old_word = first_angle ? 64'd0 : captured;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        logic signed [18:0] lane_sum;
        lane_sum = 19'($signed(old_word[16 * lane +: 16])) + 19'(contribution[lane]);
        if (lane_sum > 19'sd32767) begin
          new_word[16 * lane +: 16] = 16'h7fff;
        end else if (lane_sum < -19'sd32768) begin
          new_word[16 * lane +: 16] = 16'h8000;
        end else begin
          new_word[16 * lane +: 16] = lane_sum[15:0];
        end
      end
    end

    logic [63:0] write_data;

    always_ff @(posedge clk_port_data or negedge rst_n) begin
      if (!rst_n) begin
        write_data <= '0;
      end else begin
        write_data <= new_word;
      end
    end

    assign port_data[bank] = write_data;

    // BIST pins from their own flops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_bist_enable[bank]        <= 1'b0;
        port_bist_enable_memory[bank] <= 1'b0;
        port_bist_write[bank]         <= 1'b0;
        port_bist_read[bank]          <= 1'b0;
        port_bist_address[bank]       <= '0;
        port_bist_data[bank]          <= 1'b0;
      end else begin
        port_bist_enable[bank]        <= bist_enable;
        port_bist_enable_memory[bank] <= bist_read || bist_write;
        port_bist_write[bank]         <= bist_write;
        port_bist_read[bank]          <= bist_read;
        port_bist_address[bank]       <= bist_address;
        port_bist_data[bank]          <= bist_background;
      end
    end

    // Follow each read to its capture cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_stage <= '0;
        drain_stage     <= '0;
        modify_stage    <= '0;
        bist_stage      <= '0;
      end else begin
        reference_stage <= {reference_stage[1:0], reference_grant[bank]};
        drain_stage     <= {drain_stage[1:0], drain_grant_bank[bank]};
        modify_stage    <= {modify_stage[1:0], modify_grant[bank]};
        bist_stage      <= port_bist_read[bank];
      end
    end

    // Capture read data straight from the macro
    // No cell may sit on this path, because the macro's access takes most of the cycle.
    clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (reference_stage[1] || drain_stage[1] || modify_stage[1] || bist_stage),
      .test_enable (scan_en),
      .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= read_data[bank];
      end
    end

    assign capture[bank] = captured;

    assign reference_return[bank] = reference_stage[2];
    assign drain_return[bank]     = drain_stage[2];
    assign modify_return[bank]    = modify_stage[2];

    // Compare BIST reads against the background
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail_bank[bank] <= 1'b0;
      end else begin
        bist_fail_bank[bank] <= bist_compare_stage[2] && (capture[bank] != {64{bist_background_stage[2]}});
      end
    end
  end

  // Compound banks, even lines in bank 0
  sram_512x64 u_bank0 (
    .clk       (clk),
    .men       (port_enable[0]),
    .wen       (port_write[0]),
    .ren       (port_read[0]),
    .addr      (port_address[0]),
    .din       (port_data[0]),
    .dout      (read_data[0]),
    .bist_en   (port_bist_enable[0]),
    .bist_men  (port_bist_enable_memory[0]),
    .bist_wen  (port_bist_write[0]),
    .bist_ren  (port_bist_read[0]),
    .bist_addr (port_bist_address[0]),
    .bist_din  ({64{port_bist_data[0]}})
  );

  sram_512x64 u_bank1 (
    .clk       (clk),
    .men       (port_enable[1]),
    .wen       (port_write[1]),
    .ren       (port_read[1]),
    .addr      (port_address[1]),
    .din       (port_data[1]),
    .dout      (read_data[1]),
    .bist_en   (port_bist_enable[1]),
    .bist_men  (port_bist_enable_memory[1]),
    .bist_wen  (port_bist_write[1]),
    .bist_ren  (port_bist_read[1]),
    .bist_addr (port_bist_address[1]),
    .bist_din  ({64{port_bist_data[1]}})
  );

  assign bist_fail = bist_fail_bank;

  // Return read data to its requester
  assign reference_valid = reference_return != 2'b00;
  assign reference_data  = reference_return[1] ? capture[1] : capture[0];
  assign drain_grant     = drain_grant_bank != 2'b00;
  assign drain_valid     = drain_return != 2'b00;
  assign drain_data      = drain_return[1] ? capture[1] : capture[0];

  // Report the angle's last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_written <= 1'b0;
      frame_closed  <= 1'b0;
    end else begin
      angle_written <= segment_done && line == 5'd31 && segment == 2'd3;
      frame_closed  <= segment_done && line == 5'd31 && segment == 2'd3 && last_angle;
    end
  end

  // Report an empty pipeline from pixel sum to compound write
  assign pipeline_empty = !sum_busy && buffer_empty && !estimator_busy
                       && !active && !reference_pending && !write_ready;

  // Track the word between its read and its write
  logic write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending   <= 1'b0;
      pending_bank    <= 1'b0;
      pending_address <= '0;
    end else if (term_main) begin
      write_pending   <= 1'b1;
      pending_bank    <= line[0];
      pending_address <= modify_address;
    end else if (write_request) begin
      write_pending <= 1'b0;
    end
  end

  // Check nothing until reset has been seen. With a random start the
  // design runs for a cycle before its reset acts, and the checks would
  // judge that state.
  logic checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_pending && pending_bank == 1'(bank)) begin
          assert (!(reference_grant[bank] && reference_address == pending_address))
            else $error("compound_accumulator: reference read of bank %0d word %0d with a write pending", bank, pending_address);
          assert (!(drain_grant_bank[bank] && drain_address == pending_address))
            else $error("compound_accumulator: drain read of bank %0d word %0d with a write pending", bank, pending_address);
          assert (!(modify_grant[bank] && modify_address == pending_address))
            else $error("compound_accumulator: read of bank %0d word %0d with a write pending", bank, pending_address);
        end
      end
      if (write_request && !first_angle) begin
        assert (modify_return[line[0]])
          else $error("compound_accumulator: write without its read data");
      end
      if (shift_valid) begin
        assert (!active)
          else $error("compound_accumulator: shift while the previous segment is written");
      end
      if (reference_request) begin
        assert (!reference_pending)
          else $error("compound_accumulator: reference request while one is waiting");
      end
      if (angle_start) begin
        assert (!active && !write_ready && !write_pending)
          else $error("compound_accumulator: angle start before the previous angle's last write");
      end
    end
  end

endmodule
