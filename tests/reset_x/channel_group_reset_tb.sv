// Four-state reset check of channel_group

`timescale 1ns/1ps

module channel_group_reset_tb;

  localparam real CORE_PERIOD = 8.333;

  // Shortest core reset that the top passes on
  localparam int RESET_CYCLES = 8;

  // Control outputs are checked from this cycle after release
  localparam int KNOWN_FROM_CYCLE = 0;
  localparam int RUN_CYCLES       = 400;

  localparam int CONTROLS = 7;

  logic         clk_core = 1'b0;
  logic         rst_n;
  logic         rx_valid;
  logic         rx_first;
  logic [127:0] rx_data;
  logic [1:0]   group_index;
  logic         cap_start;
  logic         cap_done;
  logic         cap_error;
  logic         beam_pixel;
  logic         beam_line_start;
  logic [23:0]  beam_tx_delay;
  logic         beam_seed_valid;
  logic [6:0]   beam_seed_index;
  logic [31:0]  beam_seed_data;
  logic         sum_valid;
  logic [19:0]  sum_data;
  logic         bist_enable;
  logic [8:0]   bist_address;
  logic         bist_write;
  logic         bist_read;
  logic         bist_background;
  logic         bist_compare;
  logic [3:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  channel_group dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Hold every input at a known idle value
  initial begin
    rx_valid        = 1'b0;
    rx_first        = 1'b0;
    rx_data         = '0;
    group_index     = 2'd1;
    cap_start       = 1'b0;
    beam_pixel      = 1'b0;
    beam_line_start = 1'b0;
    beam_tx_delay   = '0;
    beam_seed_valid = 1'b0;
    beam_seed_index = '0;
    beam_seed_data  = '0;
    bist_enable     = 1'b0;
    bist_address    = '0;
    bist_write      = 1'b0;
    bist_read       = 1'b0;
    bist_background = 1'b0;
    bist_compare    = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
  end

  // Apply the reset from time zero for its minimum length
  bit checking = 1'b0;
  int cycle = -1;

  always @(posedge clk_core) begin
    if (checking)
      cycle++;
  end

  initial begin
    rst_n = 1'b0;
    $display("reset_x: rst_n asserted at %0.1f ns", $realtime);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0.1f ns after %0d cycles", $realtime, RESET_CYCLES);
    checking = 1'b1;
  end

  // Sample the control outputs between clock edges
  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{"cap_done", "cap_error", "sum_valid", "bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "bist_fail[3]"};
  realtime             first_known [CONTROLS];
  int                  unknown_samples [CONTROLS];
  int                  samples = 0;

  assign controls = {bist_fail, sum_valid, cap_error, cap_done};

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first_known[i]     = -1.0;
      unknown_samples[i] = 0;
    end
  end

  always @(negedge clk_core) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        first_known[i] = -1.0;
        if (checking && cycle >= KNOWN_FROM_CYCLE) begin
          if (unknown_samples[i] == 0)
            $display("reset_x: ERROR %s is %b at %0.1f ns, cycle %0d after release", control_names[i], controls[i], $realtime, cycle);
          unknown_samples[i]++;
        end
      end else if (first_known[i] < 0.0) begin
        first_known[i] = $realtime;
      end
    end
    if (checking && cycle >= KNOWN_FROM_CYCLE)
      samples++;
  end

  // Count the unknown bits of a data bus
  function automatic int unknown_bits(input logic [31:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    end
    return count;
  endfunction

  // Run idle after release, then report
  int failures = 0;

  initial begin
    wait (checking);
    $display("reset_x: checking %0d control outputs from cycle %0d after release", CONTROLS, KNOWN_FROM_CYCLE);
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
      if (cycle > 0 && cycle % 100 == 0)
        $display("reset_x: cycle %0d after release", cycle);
    end
    @(negedge clk_core);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] != 0) begin
        $display("reset_x: FAIL %-14s unknown in %0d of %0d samples", control_names[i], unknown_samples[i], samples);
        failures++;
      end else begin
        $display("reset_x: ok   %-14s %b, known since %0.1f ns", control_names[i], controls[i], first_known[i]);
      end
    end

    $display("reset_x: data sum_data %0d of 20 bits unknown, scan_out %0d of 6",
             unknown_bits(32'(sum_data), 20), unknown_bits(32'(scan_out), 6));

    if (samples == 0) begin
      $display("reset_x: FAIL no sample was taken");
      failures++;
    end
    if (failures == 0)
      $display("RESET_X PASS channel_group: %0d control outputs known over %0d samples from cycle %0d after release", CONTROLS, samples, KNOWN_FROM_CYCLE);
    else
      $display("RESET_X FAIL channel_group: %0d control outputs unknown after release", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100us;
    $display("RESET_X FAIL channel_group: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
