// Channel group port testbench

`timescale 1ns/1ps

module channel_group_tb;

  localparam int CAPTURE_CYCLES = 1540;
  localparam int SUM_LATENCY    = 11;
  localparam int FAIL_LATENCY   = 4;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_first = 1'b0;
  logic [127:0] rx_data = '0;
  logic         cap_start = 1'b0;
  logic         cap_done;
  logic         cap_error;
  logic         beam_pixel = 1'b0;
  logic         beam_line_start = 1'b0;
  logic [23:0]  beam_tx_delay = '0;
  logic         beam_seed_valid = 1'b0;
  logic [6:0]   beam_seed_index = '0;
  logic [31:0]  beam_seed_data = '0;
  logic         sum_valid;
  logic [19:0]  sum_data;
  logic         bist_enable = 1'b0;
  logic [8:0]   bist_address = '0;
  logic         bist_write = 1'b0;
  logic         bist_read = 1'b0;
  logic         bist_background = 1'b0;
  logic         bist_compare = 1'b0;
  logic [3:0]   bist_fail;
  logic [5:0]   scan_out;

  channel_group dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .rx_valid        (rx_valid),
    .rx_first        (rx_first),
    .rx_data         (rx_data),
    .group_index     (2'd0),
    .cap_start       (cap_start),
    .cap_done        (cap_done),
    .cap_error       (cap_error),
    .beam_pixel      (beam_pixel),
    .beam_line_start (beam_line_start),
    .beam_tx_delay   (beam_tx_delay),
    .beam_seed_valid (beam_seed_valid),
    .beam_seed_index (beam_seed_index),
    .beam_seed_data  (beam_seed_data),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .bist_enable     (bist_enable),
    .bist_address    (bist_address),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_fail       (bist_fail),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out)
  );

  // Core clock at +period_ns
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // Cycle count, watchdog and verdict
  int unsigned cycle = 0;
  int errors = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > 20000) begin
      $display("[%0d] ERROR watchdog: time-out, the run hangs", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic fail(input string text);
    $display("[%0d] ERROR %s", cycle, text);
    errors++;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Tell the memory models about the reset
  always @(rst_n) machias_bf_tb_pkg::core_in_reset = !rst_n;

  // Record every cap_done and sum pulse
  int cap_done_cycles [$];
  logic [19:0] sums [$];

  always @(negedge clk_core) begin
    if (rst_n && cap_done) cap_done_cycles.push_back(cycle);
    if (rst_n && sum_valid) sums.push_back(sum_data);
  end

  // Capture a stream whose sample i of local channel k is 16 i + k
  task automatic capture();
    int start;
    cap_start = 1'b1;
    start = cycle;
    for (int i = 0; i < 512; i++) begin
      rx_valid = 1'b1;
      rx_first = 1'b1;
      for (int k = 0; k < 8; k++) rx_data[16 * k +: 16] = 16'(16 * i + k);
      step(1);
      cap_start = 1'b0;
      rx_first = 1'b0;
      for (int k = 0; k < 8; k++) rx_data[16 * k +: 16] = 16'(16 * i + 8 + k);
      step(1);
      rx_valid = 1'b0;
      step(1);
    end
    step(CAPTURE_CYCLES + 8 - 3 * 512);
    if (cap_done_cycles.size() != 1 || cap_done_cycles[0] != start + CAPTURE_CYCLES) begin
      fail($sformatf("capture started in cycle %0d gave %0d cap_done pulses", start, cap_done_cycles.size()));
    end
    if (cap_error) fail("cap_error after a clean capture");
    cap_done_cycles.delete();
  endtask

  // Send every local channel a seed that reads sample `address` at every pixel
  task automatic send_seeds(input int address);
    for (int k = 0; k < 32; k++) begin
      beam_seed_valid = 1'b1;
      beam_seed_index = 7'(k);
      beam_seed_data = k % 2 == 1 ? 32'(address) << 16 : 32'h0;
      step(1);
    end
    beam_seed_valid = 1'b0;
    step(2);
  endtask

  // Form one pixel and return its partial sum
  task automatic form_pixel(input bit line_start, output logic [19:0] sum);
    sums.delete();
    beam_pixel = 1'b1;
    beam_line_start = line_start;
    step(1);
    beam_pixel = 1'b0;
    beam_line_start = 1'b0;
    step(SUM_LATENCY + 2);
    if (sums.size() != 1) begin
      fail($sformatf("%0d partial sums for one pixel", sums.size()));
      sum = 'x;
    end else begin
      sum = sums[0];
    end
  endtask

  // One BIST command, returning bist_fail FAIL_LATENCY cycles later
  task automatic bist_command(input bit write, input int address, input bit background, input bit compare,
                              output logic [3:0] fail_bits);
    bist_write = write;
    bist_read = !write;
    bist_address = 9'(address);
    bist_background = background;
    bist_compare = compare;
    step(1);
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_compare = 1'b0;
    step(FAIL_LATENCY - 1);
    fail_bits = bist_fail;
    step(2);
  endtask

  // Runs

  task automatic run_ports();
    logic [19:0] sum;
    logic [3:0] fail_bits;

    // Start a capture in the first cycle after the reset, which the reset register still drops
    step(10);
    rst_n = 1'b1;
    cap_start = 1'b1;
    step(1);
    cap_start = 1'b0;
    step(CAPTURE_CYCLES + 10);
    if (cap_done_cycles.size() != 0) fail("cap_start in the first cycle after the reset was taken");
    else note("cap_start in the first cycle after the reset dropped");

    // Capture a known stream
    capture();
    note("capture done");

    // Line start with its pixel loads the seeds
    send_seeds(10);
    form_pixel(1'b1, sum);
    note($sformatf("pixel at sample 10: sum %0d", sum));
    if (sum != 20'(16 * 16 * 10 + 120)) fail($sformatf("sum %0d at sample 10, expected %0d", sum, 16 * 16 * 10 + 120));

    // Line start alone loads nothing
    send_seeds(20);
    beam_line_start = 1'b1;
    step(1);
    beam_line_start = 1'b0;
    step(4);
    form_pixel(1'b0, sum);
    note($sformatf("pixel after a line start alone: sum %0d", sum));
    if (sum != 20'(16 * 16 * 10 + 120)) fail($sformatf("sum %0d after beam_line_start without beam_pixel", sum));
    form_pixel(1'b1, sum);
    if (sum != 20'(16 * 16 * 20 + 120)) fail($sformatf("sum %0d at sample 20, expected %0d", sum, 16 * 16 * 20 + 120));

    // Compare only the reads that ask for it
    bist_enable = 1'b1;
    step(4);
    bist_command(1'b1, 7, 1'b0, 1'b0, fail_bits);
    bist_command(1'b0, 7, 1'b0, 1'b1, fail_bits);
    if (fail_bits != 4'h0) fail($sformatf("bist_fail %b on a matching read", fail_bits));
    bist_command(1'b0, 7, 1'b1, 1'b1, fail_bits);
    if (fail_bits != 4'hF) fail($sformatf("bist_fail %b on a mismatching read", fail_bits));
    bist_command(1'b0, 7, 1'b1, 1'b0, fail_bits);
    if (fail_bits != 4'h0) fail($sformatf("bist_fail %b on a read without compare", fail_bits));
    step(4);
    bist_enable = 1'b0;
    step(4);
    note("BIST compares done");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "ports";
    note({"run ", test});
    if (test == "ports") run_ports();
    else fail({"unknown run ", test});
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
