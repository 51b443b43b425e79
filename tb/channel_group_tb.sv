// Channel group testbench

`timescale 1ns/1ps

module channel_group_tb;

  localparam int CAPTURE_CYCLES = 1540;
  localparam int SUM_LATENCY    = 11;
  localparam int FAIL_LATENCY   = 4;
  localparam int LINES          = 32;
  localparam int PIXELS         = 128;
  localparam int SEED_BEATS     = 128;
  localparam int WORDS          = 512;
  localparam int CORE_RESET_MIN = 8;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_first = 1'b0;
  logic [127:0] rx_data = '0;
  logic [1:0]   group_index = '0;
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
  logic         test_mode = 1'b0;
  logic [5:0]   scan_out;

  channel_group dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .rx_valid        (rx_valid),
    .rx_first        (rx_first),
    .rx_data         (rx_data),
    .group_index     (group_index),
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
    .test_mode       (test_mode),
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
  int unsigned watchdog_limit = 20000;
  int errors = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("[%0d] ERROR watchdog: time-out, the run hangs", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string text);
    $display("[%0d] ERROR %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Pseudo-random numbers from +seed
  int unsigned random_state = 32'h2468_ACE1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // Tell the memory models about the reset
  always @(rst_n) machias_bf_tb_pkg::core_in_reset = !rst_n;

  // Arm the output checks once the registered reset has acted
  int reset_edges = 0;

  always @(negedge clk_core) begin
    if (!rst_n && reset_edges < 2) reset_edges <= reset_edges + 1;
  end

  wire armed = reset_edges >= 2;

  // Record every cap_done with its cap_error, and every sum pulse
  int cap_done_cycles [$];
  logic cap_done_errors [$];
  logic [19:0] sums [$];

  always @(negedge clk_core) begin
    if (rst_n && cap_done) begin
      cap_done_cycles.push_back(cycle);
      cap_done_errors.push_back(cap_error);
    end
    if (rst_n && sum_valid) sums.push_back(sum_data);
  end

  // Hold cap_error between cap_done pulses
  logic cap_error_last = 1'b0;
  logic rst_n_last = 1'b0;

  always @(negedge clk_core) begin
    if (armed && rst_n && rst_n_last && !cap_done && cap_error !== cap_error_last) begin
      fail($sformatf("cap_error changed to %b outside a cap_done cycle", cap_error));
    end
    cap_error_last <= cap_error;
    rst_n_last <= rst_n;
  end

  // Check each launched pixel's partial sum, SUM_LATENCY cycles after it
  bit check_sums = 1'b0;
  int pending_cycles [$];
  int pending_pixels [$];
  logic [19:0] pending_sums [$];
  int sums_checked = 0;
  int last_sum_cycle = 0;

  always @(negedge clk_core) begin
    if (check_sums && armed) begin
      if (sum_valid) begin
        if (pending_cycles.size() == 0) begin
          fail($sformatf("sum_valid with no pixel launched (sum %0d)", $signed(sum_data)));
        end else begin
          if (pending_cycles[0] + SUM_LATENCY != cycle) begin
            fail($sformatf("pixel %0d launched in cycle %0d gave its sum in cycle %0d", pending_pixels[0],
                           pending_cycles[0], cycle));
          end
          if (sum_data !== pending_sums[0]) begin
            fail($sformatf("pixel %0d: sum %0d, expected %0d", pending_pixels[0], $signed(sum_data),
                           $signed(pending_sums[0])));
          end
          void'(pending_cycles.pop_front());
          void'(pending_pixels.pop_front());
          void'(pending_sums.pop_front());
          sums_checked++;
          last_sum_cycle = cycle;
        end
      end else if (pending_cycles.size() != 0 && pending_cycles[0] + SUM_LATENCY <= cycle) begin
        fail($sformatf("no sum for pixel %0d launched in cycle %0d", pending_pixels[0], pending_cycles[0]));
        void'(pending_cycles.pop_front());
        void'(pending_pixels.pop_front());
        void'(pending_sums.pop_front());
      end
    end
  end

  // Check bist_fail against the compared reads, FAIL_LATENCY cycles earlier
  bit check_bist = 1'b0;
  int compared_reads [int];
  int fail_counts [4];
  int first_fail [4];

  always @(negedge clk_core) begin
    if (check_bist && armed) begin
      for (int m = 0; m < 4; m++) begin
        if (bist_fail[m] === 1'b1) begin
          if (!compared_reads.exists(cycle - FAIL_LATENCY)) begin
            fail($sformatf("bist_fail[%0d] with no compared read in cycle %0d", m, cycle - FAIL_LATENCY));
          end else begin
            if (fail_counts[m] == 0) first_fail[m] = compared_reads[cycle - FAIL_LATENCY];
            fail_counts[m]++;
          end
        end else if (bist_fail[m] !== 1'b0) begin
          fail($sformatf("bist_fail[%0d] is %b", m, bist_fail[m]));
        end
      end
    end
  end

  // Cases from scripts/make_group_case.py

  logic [131:0] rx_lines [0:CAPTURE_CYCLES-1];
  logic [63:0]  case_seeds [0:63];
  logic [23:0]  case_delays [0:LINES*PIXELS-1];
  logic [19:0]  case_sums [0:LINES*PIXELS-1];
  int           case_group = 0;
  int           case_error = 0;
  string        loaded_case = "";

  task automatic load_case(input string name);
    string path;
    int handle;
    string line;
    string key;
    int value;
    path = {"tests/cases/group/", name};
    handle = $fopen({path, "/expect.txt"}, "r");
    if (handle == 0) begin
      fail({"case ", name, " has not been generated"});
      finish_run();
    end
    case_group = -1;
    case_error = -1;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "group") case_group = value;
        if (key == "cap_error") case_error = value;
      end
    end
    $fclose(handle);
    if (case_group < 0 || case_error < 0) fail({"case ", name, " has no group or cap_error"});
    $readmemh({path, "/rx.hex"}, rx_lines);
    $readmemh({path, "/seeds.hex"}, case_seeds);
    $readmemh({path, "/tx.hex"}, case_delays);
    $readmemh({path, "/sums.hex"}, case_sums);
    group_index = 2'(case_group);
    loaded_case = name;
    note($sformatf("case %s, group %0d, cap_error %0d", name, case_group, case_error));
  endtask

  // Sample i of local channel k in a clean stream, first beat in cycle 3 i
  function automatic logic [15:0] clean_sample(input int k, input int i);
    if (k < 8) return rx_lines[3 * i][16 * k +: 16];
    return rx_lines[3 * i + 1][16 * (k - 8) +: 16];
  endfunction

  // Seed offset of a channel in a line, and seed beat k of a line
  function automatic int seed_offset(input int line, input int channel);
    if (channel <= 2 * line) return 2 * line - channel;
    return channel - 2 * line - 1;
  endfunction

  function automatic logic [31:0] seed_beat(input int line, input int k);
    logic [63:0] seed;
    seed = case_seeds[seed_offset(line, 16 * (k / 32) + (k / 2) % 16)];
    return k % 2 == 1 ? seed[63:32] : seed[31:0];
  endfunction

  // Idle inputs carry random data, which must be ignored
  task automatic idle_stream();
    rx_valid = 1'b0;
    rx_first = 1'(next_random());
    rx_data = {next_random(), next_random(), next_random(), next_random()};
  endtask

  // The workload holds the beam bus between strobes instead, as the top's
  // launch stage does, so that its activity serves for power
  bit hold_beam = 1'b0;

  task automatic idle_beam();
    beam_pixel = 1'b0;
    beam_seed_valid = 1'b0;
    if (hold_beam) begin
      beam_line_start = 1'b0;
    end else begin
      beam_line_start = 1'(next_random());
      beam_tx_delay = 24'(next_random());
      beam_seed_index = 7'(next_random());
      beam_seed_data = next_random();
    end
  endtask

  task automatic drive_seed(input int line, input int k);
    beam_seed_valid = 1'b1;
    beam_seed_index = 7'(k);
    beam_seed_data = seed_beat(line, k);
  endtask

  // Send all 128 seed beats of a line, every partition's included
  task automatic send_line_seeds(input int line);
    for (int k = 0; k < SEED_BEATS; k++) begin
      drive_seed(line, k);
      step(1);
    end
    idle_beam();
  endtask

  // Play the case's stream from cap_start, with line 0's seeds 4 cycles in
  // as the top sends them. A restart replays the stream from cap_start.
  task automatic play_capture(input bit seeds, input int restart_at, input int reset_at);
    int start;
    int k;
    bit restarted;
    cap_done_cycles.delete();
    cap_done_errors.delete();
    start = cycle;
    cap_start = 1'b1;
    k = 0;
    restarted = 1'b0;
    while (k < CAPTURE_CYCLES) begin
      rx_valid = rx_lines[k][129];
      rx_first = rx_lines[k][128];
      rx_data = rx_lines[k][127:0];
      if (seeds && k >= 4 && k < 4 + SEED_BEATS) drive_seed(0, k - 4);
      else idle_beam();
      if (k == reset_at) begin
        note($sformatf("core reset in stream cycle %0d", k));
        rst_n = 1'b0;
        machias_bf_tb_pkg::core_resets++;
      end
      if (k == reset_at + CORE_RESET_MIN) rst_n = 1'b1;
      step(1);
      cap_start = 1'b0;
      k++;
      if (k == restart_at && !restarted) begin
        note($sformatf("capture restarted in stream cycle %0d", k));
        restarted = 1'b1;
        start = cycle;
        cap_start = 1'b1;
        k = 0;
      end
    end
    idle_stream();
    idle_beam();
    step(8);
    if (reset_at >= 0) begin
      if (cap_done_cycles.size() != 0) fail("cap_done after a capture cut by a core reset");
      if (cap_error !== 1'b0) fail("cap_error after a core reset");
    end else if (cap_done_cycles.size() != 1 || cap_done_cycles[0] != start + CAPTURE_CYCLES) begin
      fail($sformatf("capture started in cycle %0d gave %0d cap_done pulses, the first in cycle %0d", start,
                     cap_done_cycles.size(), cap_done_cycles.size() > 0 ? cap_done_cycles[0] : -1));
    end else if (cap_done_errors[0] !== 1'(case_error)) begin
      fail($sformatf("cap_error %b with cap_done of case %s, expected %0d", cap_done_errors[0], loaded_case,
                     case_error));
    end else begin
      note($sformatf("capture of %s done, cap_error %b", loaded_case, cap_done_errors[0]));
    end
  endtask

  // Launch one pixel with its expected partial sum
  task automatic launch_pixel(input bit line_start, input logic [23:0] tx_delay, input int pixel,
                              input logic [19:0] expected);
    beam_pixel = 1'b1;
    beam_line_start = line_start;
    beam_tx_delay = tx_delay;
    pending_cycles.push_back(cycle);
    pending_pixels.push_back(pixel);
    pending_sums.push_back(expected);
  endtask

  // Form lines at full rate, one pixel every 4 cycles, sending the next
  // line's seeds after each line start. Line first's seeds must be loaded.
  task automatic form_pixels(input int line, input int count);
    int pixel;
    check_sums = 1'b1;
    for (int t = 0; t < 4 * count; t++) begin
      pixel = PIXELS * line + t / 4;
      idle_beam();
      if (t % 4 == 0) launch_pixel(t == 0, case_delays[pixel], pixel, case_sums[pixel]);
      if (line + 1 < LINES && t >= 2 && t < 2 + SEED_BEATS) drive_seed(line + 1, t - 2);
      step(1);
    end
    idle_beam();
  endtask

  task automatic form_lines(input int first, input int count);
    for (int line = first; line < first + count; line++) form_pixels(line, PIXELS);
    step(SUM_LATENCY + 2);
    if (pending_cycles.size() != 0) fail($sformatf("%0d pixels without a sum", pending_cycles.size()));
    note($sformatf("lines %0d to %0d formed, %0d sums checked", first, first + count - 1, sums_checked));
  endtask

  // Form a line after a line start with no seed beats, so every channel has
  // a zero seed and reads sample 3 p - 8 at pixel p
  task automatic form_zero_seed_line();
    int address;
    int total;
    check_sums = 1'b1;
    for (int p = 0; p < PIXELS; p++) begin
      address = 3 * p - 8;
      total = 0;
      for (int k = 0; k < 16 && address >= 0; k++) total += $signed(clean_sample(k, address));
      launch_pixel(p == 0, 24'(address << 12), p, 20'(total));
      step(1);
      idle_beam();
      step(3);
    end
    idle_beam();
    step(SUM_LATENCY + 2);
    if (pending_cycles.size() != 0) fail($sformatf("%0d pixels without a sum", pending_cycles.size()));
    note($sformatf("zero-seed line formed, %0d sums checked", sums_checked));
  endtask

  // Check that every output is at its reset value
  task automatic expect_reset_outputs(input string context_text);
    if (cap_done !== 1'b0 || cap_error !== 1'b0 || sum_valid !== 1'b0 || sum_data !== '0 || bist_fail !== '0) begin
      fail($sformatf("outputs %b %b %b %0h %b %s", cap_done, cap_error, sum_valid, sum_data, bist_fail,
                     context_text));
    end
  endtask

  // Hold rst_n low, checking the outputs from the cycle after, while the
  // inputs keep their random traffic if asked
  task automatic core_reset(input int cycles, input bit traffic);
    rst_n = 1'b0;
    machias_bf_tb_pkg::core_resets++;
    bist_enable = 1'b0;
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_compare = 1'b0;
    pending_cycles.delete();
    pending_pixels.delete();
    pending_sums.delete();
    compared_reads.delete();
    for (int i = 0; i < cycles; i++) begin
      if (traffic) random_inputs(1'b0);
      step(1);
      expect_reset_outputs("in reset");
    end
    rst_n = 1'b1;
    idle_stream();
    idle_beam();
    cap_start = 1'b0;
  endtask

  // Random input traffic of one cycle, functional or BIST
  task automatic random_inputs(input bit bist);
    rx_valid = 1'(next_random());
    rx_first = 1'(next_random());
    rx_data = {next_random(), next_random(), next_random(), next_random()};
    cap_start = random_below(200) == 0;
    idle_beam();
    beam_pixel = cycle % 4 == 0 && random_below(4) != 0;
    beam_line_start = beam_pixel && random_below(8) == 0;
    if (random_below(2) == 0) begin
      beam_seed_valid = 1'b1;
      beam_seed_data = next_random();
    end
    if (bist) begin
      bist_write = random_below(3) == 0;
      bist_read = !bist_write && random_below(2) == 0;
      bist_compare = bist_read && random_below(2) == 0;
      bist_address = 9'(next_random());
      bist_background = 1'(next_random());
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

  // March C- over the four memories, one operation per cycle:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  task automatic march(output int reads);
    int address;
    bit value;
    reads = 0;
    for (int m = 0; m < 4; m++) begin
      fail_counts[m] = 0;
      first_fail[m] = -1;
    end
    compared_reads.delete();
    check_bist = 1'b1;
    bist_enable = 1'b1;
    step(4);
    for (int element = 0; element < 6; element++) begin
      for (int i = 0; i < WORDS; i++) begin
        address = element == 3 || element == 4 ? WORDS - 1 - i : i;
        value = element == 2 || element == 4;
        if (element != 0) begin
          bist_read = 1'b1;
          bist_write = 1'b0;
          bist_compare = 1'b1;
          bist_address = 9'(address);
          bist_background = value;
          compared_reads[cycle] = address;
          reads++;
          step(1);
        end
        if (element != 5) begin
          bist_read = 1'b0;
          bist_write = 1'b1;
          bist_compare = 1'b0;
          bist_address = 9'(address);
          bist_background = element == 0 ? 1'b0 : !value;
          step(1);
        end
      end
    end
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_compare = 1'b0;
    step(FAIL_LATENCY + 2);
    bist_enable = 1'b0;
    step(4);
    check_bist = 1'b0;
    note($sformatf("March C- done, %0d compared reads, failures %0d %0d %0d %0d", reads, fail_counts[0],
                   fail_counts[1], fail_counts[2], fail_counts[3]));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    idle_stream();
    idle_beam();
    step(2);
  endtask

  // Runs

  task automatic run_ports();
    logic [19:0] sum;
    logic [3:0] fail_bits;
    beam_tx_delay = '0;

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

    // In test mode the reset pin acts directly, so the first cycle counts
    test_mode = 1'b1;
    core_reset(CORE_RESET_MIN, 1'b0);
    cap_done_cycles.delete();
    cap_start = 1'b1;
    step(1);
    cap_start = 1'b0;
    step(CAPTURE_CYCLES + 4);
    if (cap_done_cycles.size() != 1) fail("cap_start in the first cycle after a reset in test mode dropped");
    else note("cap_start in the first cycle after a reset in test mode taken");
    test_mode = 1'b0;
  endtask

  // Capture a stream whose sample i of local channel k is 16 i + k
  task automatic capture();
    int start;
    cap_done_cycles.delete();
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

  // One angle of the top's workload: capture, seeds and 32 lines
  task automatic run_workload();
    int first_pixel;
    watchdog_limit = 20000;
    hold_beam = 1'b1;
    start_up();
    load_case("workload");
    play_capture(1'b1, -1, -1);
    first_pixel = cycle;
    form_lines(0, LINES);
    $display("FIGURE angle_cycles %0d", last_sum_cycle - first_pixel + 1);
    if (sums_checked != LINES * PIXELS) fail($sformatf("%0d sums checked", sums_checked));
  endtask

  // Random seeds on group 3, with addresses out of range and every aperture
  task automatic run_lines();
    watchdog_limit = 20000;
    start_up();
    load_case("signed");
    play_capture(1'b1, -1, -1);
    form_lines(0, LINES);
    if (sums_checked != LINES * PIXELS) fail($sformatf("%0d sums checked", sums_checked));
  endtask

  // Stream faults and legal late beats, each capture followed by the lines
  // that read this group's channels
  task automatic capture_case(input string name);
    int line;
    load_case(name);
    line = 8 * case_group + 3;
    play_capture(1'b0, -1, -1);
    send_line_seeds(line);
    form_lines(line, 1);
  endtask

  task automatic run_capture_errors();
    watchdog_limit = 30000;
    start_up();
    capture_case("stop");
    capture_case("double_second");
    capture_case("misplaced_first");
    capture_case("no_start");
    capture_case("mid_pair");
    capture_case("skew");
    capture_case("first_late");
    capture_case("second_late");
    capture_case("phase");

    // A cap_start during a capture restarts it, with one cap_done
    load_case("workload");
    play_capture(1'b1, 400, -1);
    form_lines(0, 1);

    // Pixels during a second capture of the same stream read unchanged samples
    capture_while_forming();
  endtask

  // Open one channel per memory (local channels 4 m + 2) with a zero seed
  // and close the others by their aperture. A capture write takes its
  // memories in its own cycle, so each pixel is launched where the open
  // channels read in the middle cycle of a sample period, which no write
  // of a correct capture uses.
  task automatic capture_while_forming();
    int start;
    int pixel;
    int address;
    int total;
    for (int k = 0; k < 32; k++) begin
      beam_seed_valid = 1'b1;
      beam_seed_index = 7'(32 * case_group + k);
      beam_seed_data = k % 2 == 1 && (k / 2) % 4 != 2 ? 32'd127 << 25 : 32'h0;
      step(1);
    end
    idle_beam();
    step(2);
    check_sums = 1'b1;
    cap_done_cycles.delete();
    cap_done_errors.delete();
    start = cycle;
    cap_start = 1'b1;
    pixel = 0;
    for (int k = 0; k < CAPTURE_CYCLES + 8; k++) begin
      if (k < CAPTURE_CYCLES) begin
        rx_valid = rx_lines[k][129];
        rx_first = rx_lines[k][128];
        rx_data = rx_lines[k][127:0];
      end else begin
        idle_stream();
      end
      idle_beam();
      if (k >= 4 && k % 6 == 4 && k < CAPTURE_CYCLES) begin
        address = 1 + (37 * pixel) % (WORDS - 1);
        total = 0;
        for (int m = 0; m < 4; m++) total += $signed(clean_sample(4 * m + 2, address));
        launch_pixel(pixel % 100 == 0, 24'(address << 12), pixel, 20'(total));
        pixel++;
      end
      step(1);
      cap_start = 1'b0;
    end
    idle_beam();
    step(SUM_LATENCY + 2);
    if (pending_cycles.size() != 0) fail($sformatf("%0d pixels without a sum", pending_cycles.size()));
    if (cap_done_cycles.size() != 1 || cap_done_cycles[0] != start + CAPTURE_CYCLES) begin
      fail("no single cap_done for the capture with pixels");
    end
    note($sformatf("%0d pixels formed during a capture, %0d sums checked", pixel, sums_checked));
  endtask

  // Resets in a capture, in a line and in MBIST, each followed by work
  task automatic run_reset();
    int reads;
    watchdog_limit = 20000;
    start_up();
    load_case("workload");

    // Reset in mid-line: in-flight pixels give no sum
    play_capture(1'b1, -1, -1);
    form_lines(0, 1);
    form_pixels(1, 40);
    core_reset(CORE_RESET_MIN, 1'b0);
    for (int i = 0; i < SUM_LATENCY + 4; i++) begin
      if (sum_valid !== 1'b0) fail("sum_valid after a reset in mid-line");
      step(1);
    end
    note("reset in mid-line");

    // Reset in mid-capture drops the capture and its cap_done
    play_capture(1'b0, -1, 700);
    note("reset in mid-capture");

    // Every seed half returns to zero
    play_capture(1'b0, -1, -1);
    form_zero_seed_line();

    // Reset in MBIST, then capture and form again
    bist_enable = 1'b1;
    step(4);
    for (int i = 0; i < 100; i++) begin
      bist_write = 1'b1;
      bist_address = 9'(i);
      bist_background = 1'b1;
      step(1);
    end
    core_reset(CORE_RESET_MIN, 1'b0);
    step(4);
    note("reset in MBIST");
    play_capture(1'b1, -1, -1);
    form_lines(0, 1);
  endtask

  // Random traffic, a reset of the least length, then an input in the first
  // cycle after it, which is dropped, and in the second, which is taken
  task automatic run_reset_min();
    int seed;
    int cycles;
    bit bist;
    watchdog_limit = 12000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2468_ACE1 ^ (32'(seed) * 32'h9E37_79B9);
    bist = seed % 2 == 0;
    start_up();
    load_case("workload");
    cycles = 100 + random_below(2000);
    note($sformatf("%0d cycles of random %s traffic", cycles, bist ? "BIST" : "functional"));
    if (bist) begin
      bist_enable = 1'b1;
      step(4);
    end
    repeat (cycles) begin
      random_inputs(bist);
      step(1);
    end
    core_reset(CORE_RESET_MIN, !bist);
    check_sums = 1'b1;

    // Pixel and line start in the first cycle after the reset are dropped
    beam_pixel = 1'b1;
    beam_line_start = 1'b1;
    step(1);
    idle_beam();
    step(SUM_LATENCY + 4);
    if (errors == 0) note("pixel in the first cycle after the reset dropped");

    // A pixel in the second cycle gives its sum
    check_sums = 1'b0;
    sums.delete();
    beam_pixel = 1'b1;
    step(1);
    idle_beam();
    step(SUM_LATENCY + 2);
    if (sums.size() != 1) fail($sformatf("%0d sums for a pixel after the reset", sums.size()));

    // Capture and form lines
    play_capture(1'b1, -1, -1);
    form_lines(0, 2);
  endtask

  // March C- on every memory, with a planted fault given by +fault
  task automatic run_mbist(input bit planted);
    int reads;
    int fault_index;
    int fault_address;
    int fault_value;
    int expected;
    watchdog_limit = 12000;
    fault_index = -1;
    fault_address = 0;
    fault_value = 0;
    if (planted) begin
      if (!$value$plusargs("fault_index=%d", fault_index)) fail("no +fault_index");
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_value=%d", fault_value));
    end
    start_up();
    march(reads);
    if (reads != 5 * WORDS) fail($sformatf("%0d reads in March C-", reads));
    for (int m = 0; m < 4; m++) begin
      expected = 0;
      if (m == fault_index) expected = fault_value == 1 ? 3 : 2;
      if (fail_counts[m] != expected) begin
        fail($sformatf("memory %0d failed %0d reads, expected %0d", m, fail_counts[m], expected));
      end else if (expected != 0 && first_fail[m] != fault_address) begin
        fail($sformatf("memory %0d first failed at address %0d, expected %0d", m, first_fail[m], fault_address));
      end
    end
    if (planted && fault_index >= 0 && fail_counts[fault_index] != 0) begin
      note($sformatf("memory %0d first failed at address %0d", fault_index, first_fail[fault_index]));
    end

    // The memories serve capture and forming again
    load_case("workload");
    play_capture(1'b1, -1, -1);
    form_lines(0, 1);
  endtask

  initial begin
    string test;
    idle_stream();
    idle_beam();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note({"run ", test});
    if (test == "workload") run_workload();
    else if (test == "lines") run_lines();
    else if (test == "ports") run_ports();
    else if (test == "capture_errors") run_capture_errors();
    else if (test == "reset") run_reset();
    else if (test == "reset_min") run_reset_min();
    else if (test == "mbist") run_mbist(1'b0);
    else if (test == "mbist_fault") run_mbist(1'b1);
    else fail({"unknown run ", test});
    finish_run();
  end

endmodule
