// Register file unit testbench

`timescale 1ns/1ps

module register_file_tb;

  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             host_request = 1'b0;
  logic [11:0]      host_address = '0;
  logic             host_write = 1'b0;
  logic [31:0]      host_write_data = '0;
  logic             host_acknowledge;
  logic [31:0]      host_read_data;
  logic [2:0]       scale_shift;
  logic [3:0]       angle_select = '0;
  logic             angle_load = 1'b0;
  logic [23:0]      angle_t0;
  logic [23:0]      angle_tl;
  logic [23:0]      angle_tp;
  logic             seed_write_request;
  logic [5:0]       seed_write_address;
  logic [63:0]      seed_write_data;
  logic             seed_write_done = 1'b0;
  logic             mbist_start_request;
  logic             irq_core;

  always #4.1665 clk = !clk;

  register_file dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .host_request          (host_request),
    .host_address          (host_address),
    .host_write            (host_write),
    .host_write_data       (host_write_data),
    .host_acknowledge      (host_acknowledge),
    .host_read_data        (host_read_data),
    .scale_shift           (scale_shift),
    .angle_select          (angle_select),
    .angle_load            (angle_load),
    .angle_t0              (angle_t0),
    .angle_tl              (angle_tl),
    .angle_tp              (angle_tp),
    .seed_write_request    (seed_write_request),
    .seed_write_address    (seed_write_address),
    .seed_write_data       (seed_write_data),
    .seed_write_done       (seed_write_done),
    .mbist_start_request   (mbist_start_request),
    .event_overrun         (1'b0),
    .event_capture_error   (1'b0),
    .event_frame_discarded (1'b0),
    .event_mbist_refused   (1'b0),
    .event_mbist_done      (1'b0),
    .event_frame_sent      (1'b0),
    .state_angle_busy      (1'b0),
    .state_mbist_busy      (1'b0),
    .state_frame_open      (1'b0),
    .state_drain_pending   (1'b0),
    .angle_cycles          (16'd0),
    .mbist_cycles          (16'd0),
    .mbist_failed          (19'd0),
    .mbist_passed          (1'b0),
    .mbist_fail_address    ('0),
    .irq_core              (irq_core)
  );

  // Reference table and seed staging
  logic [23:0] table_model [3][16];
  logic [31:0] seed_low_model;
  int          errors = 0;
  int          loads_checked = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  task automatic clear_model();
    for (int term = 0; term < 3; term++) begin
      for (int entry = 0; entry < 16; entry++) begin
        table_model[term][entry] = '0;
      end
    end
    seed_low_model = '0;
  endtask

  function automatic logic [11:0] angle_address(input int entry, input int term);
    return 12'h100 + 12'(16 * entry) + 12'(4 * term);
  endfunction

  // Sample what the sequencer's flops would take on a load
  logic        load_seen = 1'b0;
  logic [3:0]  load_entry;
  logic [23:0] load_t0;
  logic [23:0] load_tl;
  logic [23:0] load_tp;

  always @(posedge clk) begin
    load_seen  <= angle_load && rst_n;
    load_entry <= angle_select;
    load_t0    <= angle_t0;
    load_tl    <= angle_tl;
    load_tp    <= angle_tp;
  end

  // Track the host access that the core performs
  logic        pending_write = 1'b0;
  logic [11:0] pending_address;
  logic [31:0] pending_data;
  logic        acknowledge_before = 1'b0;

  // Check each load against the table as it stood before the edge, then
  // apply a write that the same edge performed
  always @(negedge clk) begin
    if (load_seen) begin
      loads_checked++;
      if (load_t0 !== table_model[0][load_entry] || load_tl !== table_model[1][load_entry]
          || load_tp !== table_model[2][load_entry]) begin
        fail($sformatf("load of entry %0d gave %h %h %h, expected %h %h %h", load_entry,
                       load_t0, load_tl, load_tp, table_model[0][load_entry],
                       table_model[1][load_entry], table_model[2][load_entry]));
      end
    end
    if (host_acknowledge && !acknowledge_before && pending_write) begin
      if (pending_address[11:8] == 4'h1 && pending_address[3:2] != 2'd3) begin
        table_model[pending_address[3:2]][pending_address[7:4]] = pending_data[23:0];
      end
      if (pending_address[11:9] == 3'b001 && !pending_address[2]) begin
        seed_low_model = pending_data;
      end
    end
    acknowledge_before = host_acknowledge;
  end

  // Answer seed writes after a chosen number of cycles
  int seed_delay = 3;
  int seed_count = 0;

  always @(posedge clk) begin
    seed_write_done <= 1'b0;
    if (!seed_write_request) begin
      seed_count <= 0;
    end else if (seed_count == seed_delay) begin
      seed_write_done <= 1'b1;
      seed_count <= seed_count + 1;
    end else if (seed_count < seed_delay) begin
      seed_count <= seed_count + 1;
    end
  end

  // Hold the seed bus while a seed write waits
  logic        seed_request_before = 1'b0;
  logic [5:0]  seed_address_held;
  logic [63:0] seed_data_held;

  always @(negedge clk) begin
    if (seed_write_request && seed_request_before) begin
      if (seed_write_address !== seed_address_held || seed_write_data !== seed_data_held) begin
        fail($sformatf("seed bus changed while its write waited: %0d %h, was %0d %h",
                       seed_write_address, seed_write_data, seed_address_held, seed_data_held));
      end
    end
    seed_request_before = seed_write_request;
    seed_address_held = seed_write_address;
    seed_data_held = seed_write_data;
  end

  // Raise a request and wait for its acknowledge, four-phase as the slave does
  task automatic host_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    host_address = address;
    host_write = write;
    host_write_data = data;
    pending_write = write;
    pending_address = address;
    pending_data = data;
    host_request = 1'b1;
  endtask

  task automatic host_start(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    host_raise(write, address, data);
  endtask

  task automatic host_finish(output logic [31:0] read_data, output int cycles);
    cycles = 0;
    while (!host_acknowledge) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for address %h", host_address));
        break;
      end
    end
    read_data = host_read_data;
    host_request = 1'b0;
    while (host_acknowledge) begin
      @(negedge clk);
    end
    pending_write = 1'b0;
  endtask

  task automatic host_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int cycles);
    host_start(write, address, data);
    host_finish(read_data, cycles);
  endtask

  task automatic host_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int          cycles;
    host_access(1'b0, address, '0, value, cycles);
    if (value !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic host_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    int          cycles;
    host_access(1'b1, address, data, value, cycles);
  endtask

  // Pulse a load for chosen cycles, starting at the next falling edge
  task automatic load_pulse(input logic [3:0] entry, input int length);
    @(negedge clk);
    angle_select = entry;
    angle_load = 1'b1;
    repeat (length) @(negedge clk);
    angle_load = 1'b0;
    angle_select = $urandom;
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_model();
    repeat (2) @(negedge clk);
  endtask

  task automatic check_table();
    for (int entry = 0; entry < 16; entry++) begin
      for (int term = 0; term < 3; term++) begin
        host_read_check(angle_address(entry, term), {8'h00, table_model[term][entry]});
      end
      load_pulse(4'(entry), 1);
    end
    @(negedge clk);
  endtask

  // Tests
  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  task automatic test_reset_values();
    int errors_at_start = errors;
    $display("test reset_values: every angle word and the seed bus read zero after reset");
    reset_core();
    if (seed_write_request !== 1'b0 || seed_write_address !== '0 || seed_write_data !== '0) begin
      fail($sformatf("seed bus after reset: %b %0d %h", seed_write_request, seed_write_address, seed_write_data));
    end
    host_read_check(12'h000, ID_VALUE);
    check_table();
    report("reset_values", errors_at_start);
  endtask

  task automatic test_table_writes();
    int errors_at_start = errors;
    int order [48];
    $display("test table_writes: 48 words written in random order, read back and loaded");
    for (int index = 0; index < 48; index++) begin
      order[index] = index;
    end
    for (int index = 47; index > 0; index--) begin
      int pick = $urandom % (index + 1);
      int held = order[index];
      order[index] = order[pick];
      order[pick] = held;
    end
    for (int index = 0; index < 48; index++) begin
      host_write_word(angle_address(order[index] % 16, order[index] / 16), $urandom);
    end
    host_write_word(12'h10C, 32'hFFFF_FFFF);
    host_read_check(12'h10C, 32'h0);
    check_table();
    report("table_writes", errors_at_start);
  endtask

  // Cycles from the request to the acknowledge with no load
  int quiet_read;
  int quiet_write;

  task automatic measure_quiet();
    logic [31:0] value;
    host_access(1'b0, angle_address(5, 1), '0, value, quiet_read);
    host_access(1'b1, angle_address(5, 1), {8'h00, table_model[1][5]}, value, quiet_write);
    $display("  quiet angle accesses take %0d cycles (read) and %0d (write) to the acknowledge",
             quiet_read, quiet_write);
  endtask

  // Offer a load for length cycles, starting delta cycles from the core cycle
  // in which the access would be performed without it
  task automatic offer_load(input logic write, input int entry, input int term, input logic [31:0] data,
                            input int other, input int delta, input int length,
                            output logic [31:0] value, output int cycles);
    int offset = (write ? quiet_write : quiet_read) - 1 + delta;
    @(negedge clk);
    fork
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge clk);
        host_raise(write, angle_address(entry, term), data);
        host_finish(value, cycles);
      end
      begin
        repeat (offset > 0 ? offset : 0) @(negedge clk);
        angle_select = 4'(other);
        angle_load = 1'b1;
        repeat (length) @(negedge clk);
        angle_load = 1'b0;
        angle_select = $urandom;
      end
    join
  endtask

  // Sweep a load from three cycles before the read to three after
  task automatic conflict_sweep(input int entry, input int term, input int other, input int length,
                                output int waits_seen);
    logic [31:0] value;
    int          cycles;
    waits_seen = 0;
    for (int delta = -3; delta <= 3; delta++) begin
      offer_load(1'b0, entry, term, '0, other, delta, length, value, cycles);
      if (value !== {8'h00, table_model[term][entry]}) begin
        fail($sformatf("read of entry %0d term %0d against a load of %0d at %0d cycles gave %h, expected %h",
                       entry, term, other, delta, value, table_model[term][entry]));
      end
      if (cycles == quiet_read + length) begin
        waits_seen++;
      end else if (cycles < quiet_read || cycles > quiet_read + length) begin
        fail($sformatf("read with a load at %0d cycles took %0d cycles, expected %0d to %0d",
                       delta, cycles, quiet_read, quiet_read + length));
      end
    end
  endtask

  task automatic test_idle_reads();
    logic [31:0] value;
    int          cycles;
    int          errors_at_start = errors;
    $display("test idle_reads: every angle word read with the sequencer idle and no load");
    for (int entry = 0; entry < 16; entry++) begin
      for (int term = 0; term < 3; term++) begin
        host_access(1'b0, angle_address(entry, term), '0, value, cycles);
        if (value !== {8'h00, table_model[term][entry]} || cycles > 8) begin
          fail($sformatf("idle read of entry %0d term %0d gave %h after %0d cycles", entry, term, value, cycles));
        end
      end
    end
    report("idle_reads", errors_at_start);
  endtask

  task automatic test_load_conflict();
    int errors_at_start = errors;
    int waits;
    int loads_at_start = loads_checked;
    $display("test load_conflict: an angle read meets a load of another entry and of its own");
    measure_quiet();
    for (int entry = 0; entry < 16; entry++) begin
      for (int term = 0; term < 3; term++) begin
        int other = (entry + 1 + ($urandom % 15)) % 16;
        conflict_sweep(entry, term, other, 1, waits);
        if (waits != 1) begin
          fail($sformatf("entry %0d term %0d against %0d: %0d loads met the read, expected exactly 1",
                         entry, term, other, waits));
        end
        conflict_sweep(entry, term, entry, 1, waits);
        if (waits != 1) begin
          fail($sformatf("entry %0d term %0d against itself: %0d loads met the read, expected exactly 1",
                         entry, term, waits));
        end
      end
    end
    $display("  three loads in a row against one read");
    conflict_sweep(7, 2, 12, 3, waits);
    if (waits == 0) begin
      fail("no placing of three loads delayed the read by three cycles");
    end
    $display("  %0d loads checked", loads_checked - loads_at_start);
    report("load_conflict", errors_at_start);
  endtask

  task automatic test_write_during_load();
    logic [31:0] value;
    int          cycles;
    int          errors_at_start = errors;
    $display("test write_during_load: each term of an entry written around its own load and another's");
    for (int term = 0; term < 3; term++) begin
      for (int delta = -3; delta <= 3; delta++) begin
        for (int same = 0; same < 2; same++) begin
          int entry = $urandom % 16;
          int other = same ? entry : (entry + 1 + ($urandom % 15)) % 16;
          offer_load(1'b1, entry, term, $urandom, other, delta, 1, value, cycles);
          if (cycles != quiet_write) begin
            fail($sformatf("write with a load at %0d cycles took %0d cycles, expected %0d", delta, cycles, quiet_write));
          end
          load_pulse(4'(entry), 1);
        end
      end
    end
    check_table();
    report("write_during_load", errors_at_start);
  endtask

  task automatic seed_write(input int offset, input logic [31:0] high, input int delay);
    logic [31:0] value;
    int          cycles;
    seed_delay = delay;
    host_start(1'b1, 12'h204 + 12'(8 * offset), high);
    while (!seed_write_request) begin
      @(negedge clk);
    end
    if (seed_write_address !== 6'(offset) || seed_write_data !== {high, seed_low_model}) begin
      fail($sformatf("seed %0d written as %0d %h, expected %h", offset, seed_write_address,
                     seed_write_data, {high, seed_low_model}));
    end
    host_finish(value, cycles);
    if (cycles < delay) begin
      fail($sformatf("SEED_HI acknowledged after %0d cycles, before the seed write (%0d)", cycles, delay));
    end
  endtask

  task automatic test_seed_path();
    logic [31:0] value;
    int          cycles;
    int          errors_at_start = errors;
    logic [31:0] low;
    $display("test seed_path: low half staged, whole seed handed over with the high half");
    host_write_word(12'h200, 32'h0123_4567);
    seed_write(0, 32'h89AB_CDEF, 2);
    host_write_word(12'h3F8, 32'h5555_AAAA);
    seed_write(63, 32'h0F0F_F0F0, 6);
    seed_write(17, 32'hDEAD_BEEF, 1);
    $display("  a SEED_LO write waits while a seed write is pending");
    low = $urandom;
    seed_delay = 12;
    host_start(1'b1, 12'h20C, 32'h7777_1111);
    while (!seed_write_request) begin
      @(negedge clk);
    end
    host_request = 1'b0;
    repeat (2) @(negedge clk);
    host_start(1'b1, 12'h210, low);
    host_finish(value, cycles);
    if (seed_low_model !== low) begin
      fail("SEED_LO write lost");
    end
    if (seed_write_request) begin
      fail("SEED_LO write performed while the seed write waited");
    end
    seed_write(40, 32'h2468_ACE0, 3);
    $display("  a host angle read with loads while a seed write waits");
    seed_delay = 8;
    host_start(1'b1, 12'h224, 32'h1357_9BDF);
    while (!seed_write_request) begin
      @(negedge clk);
    end
    fork
      host_finish(value, cycles);
      load_pulse(4'd3, 1);
    join
    host_read_check(angle_address(4, 2), {8'h00, table_model[2][4]});
    report("seed_path", errors_at_start);
  endtask

  task automatic test_scan_enable();
    int          errors_at_start = errors;
    logic [31:0] pattern = $urandom;
    $display("test scan_enable: scan_en opens every word's clock gate");
    @(negedge clk);
    host_write_data = pattern;
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    for (int term = 0; term < 3; term++) begin
      for (int entry = 0; entry < 16; entry++) begin
        table_model[term][entry] = pattern[23:0];
      end
    end
    check_table();
    $display("  a core reset returns the written table to zero");
    reset_core();
    check_table();
    report("scan_enable", errors_at_start);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("register file testbench, seed %0d", seed);
    void'($urandom(seed));
    clear_model();
    repeat (2) @(negedge clk);
    test_reset_values();
    test_table_writes();
    test_idle_reads();
    test_load_conflict();
    test_write_during_load();
    test_seed_path();
    test_scan_enable();
    $display("%0d loads checked in all", loads_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
