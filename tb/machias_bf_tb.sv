// MACHIAS-BF top-level testbench

`timescale 1ns/1ps

module machias_bf_tb;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_STATE         = 12'h010;
  localparam logic [11:0] REG_ANGLE_CYCLES  = 12'h014;
  localparam logic [11:0] REG_MBIST_CONTROL = 12'h018;
  localparam logic [11:0] REG_MBIST_RESULT  = 12'h01C;
  localparam logic [11:0] REG_MBIST_CYCLES  = 12'h020;
  localparam logic [11:0] REG_MBIST_FAIL    = 12'h040;
  localparam logic [31:0] ID_VALUE          = 32'h4D42_0001;

  // STATUS bits
  localparam int OVERRUN         = 0;
  localparam int CAPTURE_ERROR   = 1;
  localparam int FRAME_DISCARDED = 2;
  localparam int MBIST_REFUSED   = 3;
  localparam int MBIST_DONE      = 4;
  localparam int FRAME_SENT      = 5;

  // STATE bits
  localparam int ANGLE_BUSY    = 0;
  localparam int MBIST_BUSY    = 1;
  localparam int FRAME_OPEN    = 2;

  // Figures from the specification
  localparam int CAPTURE_CYCLES   = 1540;
  localparam int FRAME_BEATS      = 1024;
  localparam int ANGLE_READS      = 16384;
  localparam int ANGLE_LIMIT      = 16600;
  localparam int MBIST_OPERATIONS = 5120;
  localparam int MBIST_LIMIT      = 12000;
  localparam int MBIST_RUN_CYCLES = 5147;
  localparam int MEMORIES         = 19;
  localparam int CORE_RESET_MIN   = 8;
  localparam int FABRIC_RESET_MIN = 4;

  // Fabric cycles between a fabric reset and the next access in the sweeps. The reset_fabric
  // run makes its access in the first cycle instead.
  localparam int FABRIC_SETTLE    = 3;

  // AHB responses as the bench sees them
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  // Frame stream readiness
  localparam int READY_FULL = 0;
  localparam int READY_DUTY = 1;
  localparam int READY_HOLD = 2;

  // Clocks and resets
  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  // Receive streams
  logic [3:0]   rx_valid = '0;
  logic [3:0]   rx_first = '0;
  logic [127:0] rx_data [4];

  // Transmit events
  logic       tx_valid = 1'b0;
  logic [3:0] tx_angle = '0;
  logic       tx_first = 1'b0;
  logic       tx_last  = 1'b0;

  // Frame stream
  logic        frame_valid;
  logic [63:0] frame_data;
  logic        frame_last;
  logic        frame_ready = 1'b0;

  // AHB-Lite
  logic        ahb_hsel   = 1'b0;
  logic [31:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [33:0] scan_out;

  // The only slave on the bus returns its own ready
  wire ahb_hready = ahb_hreadyout;

  machias_bf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .rx0_valid     (rx_valid[0]),
    .rx0_first     (rx_first[0]),
    .rx0_data      (rx_data[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_first     (rx_first[1]),
    .rx1_data      (rx_data[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_first     (rx_first[2]),
    .rx2_data      (rx_data[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_first     (rx_first[3]),
    .rx3_data      (rx_data[3]),
    .tx_valid      (tx_valid),
    .tx_angle      (tx_angle),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .frame_last    (frame_last),
    .frame_ready   (frame_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  // Core clock at +period_ns, the fabric clock at 20 ns on an unrelated phase
  real half_period = 4.1665;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    half_period = period / 2.0;
    forever #(half_period) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #10 clk_fabric = ~clk_fabric;
  end

  // Progress and verdict
  int unsigned core_cycle = 0;
  int unsigned watchdog_limit = 400000;
  int errors = 0;

  task automatic note(input string text);
    $display("[%0d] %s", core_cycle, text);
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
    $display("[%0d] ERROR %s", core_cycle, text);
    errors++;
    if (errors >= 12) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  // Stop a run that has hung, +watchdog=N lowering the run's own limit
  int unsigned watchdog_override = 0;

  initial void'($value$plusargs("watchdog=%d", watchdog_override));

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_limit || (watchdog_override != 0 && core_cycle > watchdog_override)) begin
      $display("[%0d] ERROR watchdog: time-out, the run hangs", core_cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Pseudo-random numbers from +seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // AHB-Lite master

  bit ahb_lock = 1'b0;
  logic [2:0] transfer_size = 3'd2;
  int fabric_resets = 0;
  int core_resets = 0;

  always @(negedge rst_fabric_n) fabric_resets++;

  // Tell the memory models about core resets
  always @(rst_core_n) begin
    machias_bf_tb_pkg::core_in_reset = !rst_core_n;
    if (!rst_core_n) begin
      core_resets++;
      machias_bf_tb_pkg::core_resets++;
    end
  end

  // Check the two-cycle ERROR response
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(negedge clk_fabric) begin
    if (!rst_fabric_n) begin
      previous_hresp = 1'b0;
      previous_hreadyout = 1'b1;
      if (!ahb_hreadyout || ahb_hresp) fail("AHB slave not idle during the fabric reset");
      if (irq) fail("irq high during the fabric reset");
    end else begin
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        fail("ERROR response without its first cycle");
      end
      if (!ahb_hresp && previous_hresp && !previous_hreadyout) begin
        fail("ERROR response of one cycle");
      end
      previous_hresp = ahb_hresp;
      previous_hreadyout = ahb_hreadyout;
    end
  end

  // Bus as sampled at the last rising fabric edge, ahead of the slave's own update
  logic       sampled_hready = 1'b1;
  logic       sampled_hresp  = 1'b0;
  logic [31:0] sampled_hrdata = '0;

  always @(posedge clk_fabric) begin
    sampled_hready <= ahb_hready;
    sampled_hresp  <= ahb_hresp;
    sampled_hrdata <= ahb_hrdata;
  end

  // Wait states of the last address phase
  int address_waits = 0;

  task automatic ahb_release();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Issue one transfer from a falling fabric edge, with the bus already held.
  // The address phase stays on the bus until a rising edge samples HREADY high,
  // and the data phase ends at the first later edge with HREADY high.
  task automatic ahb_issue(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output int response);
    int resets_seen;
    int waited;
    resets_seen = fabric_resets;
    rdata = '0;
    response = ABORTED;
    if (!rst_fabric_n) return;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {20'h0, address};
    ahb_hwrite = write;
    ahb_hsize = transfer_size;
    waited = 0;
    do begin
      @(negedge clk_fabric);
      if (fabric_resets != resets_seen) begin
        ahb_release();
        return;
      end
      if (++waited > 400) begin
        ahb_release();
        fail($sformatf("address phase of an access to 0x%03h never taken", address));
        return;
      end
    end while (!sampled_hready);
    address_waits = waited - 1;

    // Data phase
    ahb_release();
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    do begin
      @(negedge clk_fabric);
      if (fabric_resets != resets_seen) return;
      if (++waited > 400) begin
        fail($sformatf("AHB access to 0x%03h hangs", address));
        return;
      end
    end while (!sampled_hready);
    response = sampled_hresp ? ERROR : OKAY;
    rdata = sampled_hrdata;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int response);
    @(negedge clk_fabric);
    while (ahb_lock || !rst_fabric_n) @(negedge clk_fabric);
    ahb_lock = 1'b1;
    ahb_issue(write, address, wdata, rdata, response);
    ahb_lock = 1'b0;
  endtask

  // Register accesses that must end OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_access(1'b1, address, data, unused, response);
    if (response != OKAY) fail($sformatf("write of 0x%03h ended with response %0d", address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_access(1'b0, address, 32'h0, data, response);
    if (response != OKAY) fail($sformatf("read of 0x%03h ended with response %0d", address, response));
  endtask

  // Register accesses that retry while a reset is settling
  task automatic reg_write_settled(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ahb_access(1'b1, address, data, unused, response);
      if (response == OKAY) return;
      fabric_wait(2);
    end
    fail($sformatf("write of 0x%03h never ended OKAY", address));
  endtask

  task automatic reg_read_settled(input logic [11:0] address, output logic [31:0] data);
    int response;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ahb_access(1'b0, address, 32'h0, data, response);
      if (response == OKAY) return;
      fabric_wait(2);
    end
    fail($sformatf("read of 0x%03h never ended OKAY", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_settled(REG_STATUS, status);
  endtask

  task automatic read_state(output logic [31:0] state);
    reg_read_settled(REG_STATE, state);
  endtask

  task automatic clear_status();
    reg_write_settled(REG_STATUS, 32'h3F);
  endtask

  // Compare STATUS with the bits that must be set and those that must be clear
  task automatic check_status(input logic [5:0] must_set, input logic [5:0] must_clear, input string context_text);
    logic [31:0] status;
    read_status(status);
    note($sformatf("STATUS 0x%02h %s", status[5:0], context_text));
    if ((status[5:0] & must_set) != must_set || (status[5:0] & must_clear) != 6'h0) begin
      fail($sformatf("STATUS 0x%02h %s, bits 0x%02h must be set and 0x%02h clear", status[5:0], context_text, must_set, must_clear));
    end
  endtask

  task automatic wait_irq(input logic level, input string context_text);
    for (int i = 0; i < 40; i++) begin
      if (irq == level) return;
      @(negedge clk_fabric);
    end
    fail($sformatf("irq not %0d %s", level, context_text));
  endtask

  // Resets

  // Assert a reset just after a falling edge, so that checkers at that edge see the state before it
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    core_wait(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b0;
    fabric_wait(cycles);
    rst_fabric_n = 1'b1;
  endtask

  task automatic start_up();
    logic [31:0] id;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_wait(20);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    core_wait(3);
    rst_core_n = 1'b1;
    reg_read_settled(REG_ID, id);
    if (id != ID_VALUE) fail($sformatf("ID reads 0x%08h", id));
    note("out of reset");
  endtask

  // Cases from the reference model

  logic [43:0]  setup_lines [0:1023];
  logic [7:0]   event_codes [0:63];
  int           expect_table [string];
  string        loaded_case = "";

  function automatic string case_path(input string name);
    return {"tests/cases/", name};
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    int handle;
    string line;
    string key;
    int value;
    if (!file_exists({case_path(name), "/events.hex"})) begin
      fail({"case ", name, " has not been generated"});
      finish_run();
    end
    $readmemh({case_path(name), "/events.hex"}, event_codes);
    expect_table.delete();
    handle = $fopen({case_path(name), "/expect.txt"}, "r");
    if (handle != 0) begin
      while (!$feof(handle)) begin
        line = "";
        void'($fgets(line, handle));
        if ($sscanf(line, "%s %d", key, value) == 2) expect_table[key] = value;
      end
      $fclose(handle);
    end
    loaded_case = name;
    note({"case ", name});
  endtask

  function automatic int expected(input string key, input int fallback);
    if (expect_table.exists(key)) return expect_table[key];
    return fallback;
  endfunction

  // Play setup.hex (or setup_alt.hex) over AHB
  task automatic load_setup(input string name, input bit alternative, input bit settled);
    int count;
    string path;
    path = {case_path(name), "/setup.hex"};
    if (alternative) path = {case_path(name), "/setup_alt.hex"};
    for (int i = 0; i < 1024; i++) setup_lines[i] = '1;
    $readmemh(path, setup_lines);
    count = 0;
    while (count < 1024 && setup_lines[count] != 44'hFFFFFFFFFFF) begin
      if (settled) reg_write_settled(setup_lines[count][43:32], setup_lines[count][31:0]);
      else reg_write(setup_lines[count][43:32], setup_lines[count][31:0]);
      count++;
    end
    note($sformatf("%0d setup writes from %s", count, path));
  endtask

  // Read back the setup writes to read-write registers
  task automatic check_setup_registers();
    logic [31:0] value;
    logic [31:0] mask;
    int checked;
    checked = 0;
    for (int i = 0; i < 1024 && setup_lines[i] != 44'hFFFFFFFFFFF; i++) begin
      logic [11:0] address;
      address = setup_lines[i][43:32];
      mask = 32'h0;
      if (address == REG_CONTROL) mask = 32'h7;
      if (address >= 12'h100 && address < 12'h200 && address[3:0] != 4'hC) mask = 32'hFF_FFFF;
      if (mask != 0) begin
        reg_read(address, value);
        if (value != (setup_lines[i][31:0] & mask)) begin
          fail($sformatf("register 0x%03h reads 0x%08h after a write of 0x%08h", address, value, setup_lines[i][31:0]));
        end
        checked++;
      end
    end
    note($sformatf("%0d read-write registers read back", checked));
  endtask

  // Receive streams and transmit events

  logic [131:0] rx_lines [0:4*CAPTURE_CYCLES-1];
  int rx_generation = 0;

  // Cycle of the stream whose beats are dropped on all four streams, -1 for none
  int rx_drop_cycle = -1;

  task automatic idle_streams();
    for (int g = 0; g < 4; g++) begin
      rx_valid[g] = 1'b0;
      rx_first[g] = next_random() & 1;
      rx_data[g] = {next_random(), next_random(), next_random(), next_random()};
    end
  endtask

  // Drive cycle c + k from the falling edge before it
  task automatic play_stream(input int generation);
    @(negedge clk_core);
    for (int k = 0; k < CAPTURE_CYCLES; k++) begin
      if (generation != rx_generation) return;
      for (int g = 0; g < 4; g++) begin
        rx_valid[g] = rx_lines[4*k+g][129] && k != rx_drop_cycle;
        rx_first[g] = rx_lines[4*k+g][128];
        rx_data[g]  = rx_lines[4*k+g][127:0];
      end
      @(negedge clk_core);
    end
    if (generation == rx_generation) idle_streams();
  endtask

  // Strobe tx_valid from this falling edge for one cycle
  task automatic strobe_now(input logic [3:0] angle, input bit first, input bit last);
    tx_valid = 1'b1;
    tx_angle = angle;
    tx_first = first;
    tx_last  = last;
    @(negedge clk_core);
    tx_valid = 1'b0;
    tx_angle = next_random() & 15;
    tx_first = next_random() & 1;
    tx_last  = next_random() & 1;
  endtask

  task automatic strobe_event(input logic [3:0] angle, input bit first, input bit last);
    @(negedge clk_core);
    strobe_now(angle, first, last);
  endtask

  task automatic fire_event(input int index, input bit stream, input bit keep_flags, input bit first, input bit last);
    logic [7:0] code;
    int generation;
    string suffix;
    code = event_codes[index];
    if (code == 8'hFF) fail($sformatf("case %s has no event %0d", loaded_case, index));
    if (keep_flags) begin
      first = code[5];
      last = code[4];
    end
    rx_generation++;
    generation = rx_generation;
    if (stream) $readmemh($sformatf("%s/rx_%0d.hex", case_path(loaded_case), index), rx_lines);
    strobe_event(code[3:0], first, last);
    suffix = "";
    if (!stream) suffix = ", no stream";
    note($sformatf("event %0d of %s: angle %0d first %0d last %0d%s", index, loaded_case, code[3:0], first, last, suffix));
    if (stream) begin
      fork
        play_stream(generation);
      join_none
    end
  endtask

  task automatic play_event(input int index);
    fire_event(index, 1'b1, 1'b1, 1'b0, 1'b0);
  endtask

  task automatic stop_streams();
    rx_generation++;
    idle_streams();
  endtask

  // Poll STATE until no angle is busy
  task automatic wait_angle_idle(input int limit);
    logic [31:0] state;
    int start;
    start = core_cycle;
    forever begin
      read_state(state);
      if (!state[ANGLE_BUSY]) return;
      if (core_cycle - start > limit) begin
        fail("angle still busy");
        return;
      end
      core_wait(40);
    end
  endtask

  task automatic expect_angle_busy(input bit busy, input string context_text);
    logic [31:0] state;
    read_state(state);
    if (state[ANGLE_BUSY] != busy) fail($sformatf("STATE.angle_busy %0d %s", state[ANGLE_BUSY], context_text));
  endtask

  // Frame checker

  logic [63:0] frame_expected [0:FRAME_BEATS-1];
  logic [63:0] frame_alternative [0:FRAME_BEATS-1];
  string frame_queue [$];
  bit    frame_alt_queue [$];
  int    frames_received = 0;
  int    frame_beat = 0;
  bit    frame_loaded = 1'b0;
  bit    frame_with_alt = 1'b0;
  int    frame_mismatches = 0;
  bit    line_normal = 1'b1;
  bit    line_alt = 1'b1;
  bit    seed_switched = 1'b0;
  int    switch_line = -1;
  int    ready_mode = READY_FULL;
  int    ready_duty = 1;
  int    ready_count = 0;
  bit    hold_pending = 1'b0;
  logic [64:0] held_beat = '0;
  int    beats_total = 0;

  task automatic expect_frame(input string name, input int index, input bit alternative);
    frame_queue.push_back($sformatf("%s/frame_%0d", case_path(name), index));
    frame_alt_queue.push_back(alternative);
  endtask

  task automatic wait_frames(input int count, input int limit);
    int start;
    start = core_cycle;
    while (frames_received < count) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d of %0d frames received", frames_received, count));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic take_beat();
    bit normal;
    bit alternative;
    int line;
    if (!frame_loaded) begin
      if (frame_queue.size() == 0) begin
        fail($sformatf("frame beat with no frame expected, data 0x%016h", frame_data));
        return;
      end
      $readmemh({frame_queue[0], ".hex"}, frame_expected);
      frame_with_alt = frame_alt_queue[0];
      if (frame_with_alt) $readmemh({frame_queue[0], "_alt.hex"}, frame_alternative);
      frame_loaded = 1'b1;
      frame_beat = 0;
      frame_mismatches = 0;
      seed_switched = 1'b0;
      switch_line = -1;
      line_normal = 1'b1;
      line_alt = 1'b1;
      note({"frame starts, expected ", frame_queue[0]});
    end
    line = frame_beat / 32;
    normal = frame_data == frame_expected[frame_beat];
    alternative = frame_with_alt && frame_data == frame_alternative[frame_beat];
    if (frame_last != (frame_beat == FRAME_BEATS - 1)) begin
      fail($sformatf("frame_last %0d on beat %0d", frame_last, frame_beat));
    end
    if (!frame_with_alt && !normal) begin
      frame_mismatches++;
      if (frame_mismatches <= 4) begin
        fail($sformatf("frame beat %0d (line %0d word %0d) is 0x%016h, expected 0x%016h", frame_beat, line, frame_beat % 32,
                       frame_data, frame_expected[frame_beat]));
      end
    end
    line_normal &= normal;
    line_alt &= alternative;
    if (frame_with_alt && frame_beat % 32 == 31) begin
      if (!line_normal && !line_alt) begin
        frame_mismatches++;
        fail($sformatf("line %0d matches neither the old-seed nor the new-seed frame", line));
      end else if (seed_switched && !line_alt) begin
        frame_mismatches++;
        fail($sformatf("line %0d returns to the old seeds after line %0d", line, switch_line));
      end else if (!line_normal && !seed_switched) begin
        seed_switched = 1'b1;
        switch_line = line;
      end
      line_normal = 1'b1;
      line_alt = 1'b1;
    end
    frame_beat++;
    beats_total++;
    if (frame_beat == FRAME_BEATS) begin
      if (frame_with_alt) note($sformatf("new seeds seen from line %0d", switch_line));
      note($sformatf("frame %0d received, %0d mismatched beats", frames_received, frame_mismatches));
      frames_received++;
      void'(frame_queue.pop_front());
      void'(frame_alt_queue.pop_front());
      frame_loaded = 1'b0;
      frame_beat = 0;
    end
  endtask

  // Drive frame_ready and check every beat
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      if (frame_valid) fail("frame_valid high during the core reset");
      if (frame_loaded || frame_queue.size() != 0) note($sformatf("core reset drops %0d expected frames", frame_queue.size()));
      frame_loaded = 1'b0;
      frame_beat = 0;
      frame_queue.delete();
      frame_alt_queue.delete();
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && (!frame_valid || {frame_last, frame_data} != held_beat)) begin
        fail("frame beat changed before its transfer");
      end
      case (ready_mode)
        READY_FULL: frame_ready = 1'b1;
        READY_DUTY: frame_ready = ready_count % ready_duty == 0;
        default:    frame_ready = 1'b0;
      endcase
      ready_count++;
      if (frame_valid && frame_ready) take_beat();
      hold_pending = frame_valid && !frame_ready;
      held_beat = {frame_last, frame_data};
    end
  end

  // Shared steps

  task automatic read_angle_cycles(output int cycles, input string context_text);
    logic [31:0] value;
    reg_read_settled(REG_ANGLE_CYCLES, value);
    cycles = value[15:0];
    note($sformatf("ANGLE_CYCLES %0d %s", cycles, context_text));
    if (cycles < ANGLE_READS) fail($sformatf("ANGLE_CYCLES %0d is below the %0d read cycles", cycles, ANGLE_READS));
  endtask

  // Run one MBIST and return its cycles and result
  task automatic perform_mbist(output int cycles, output logic [31:0] result);
    logic [31:0] state;
    logic [31:0] value;
    int start;
    reg_write(REG_MBIST_CONTROL, 32'h1);
    note("MBIST started");
    start = core_cycle;
    forever begin
      read_state(state);
      if (!state[MBIST_BUSY]) break;
      if (core_cycle - start > 3 * MBIST_LIMIT) begin
        fail("MBIST never done");
        break;
      end
      core_wait(200);
    end
    reg_read(REG_MBIST_CYCLES, value);
    cycles = value[15:0];
    reg_read(REG_MBIST_RESULT, result);
    note($sformatf("MBIST done, MBIST_CYCLES %0d, MBIST_RESULT 0x%08h", cycles, result));
  endtask

  task automatic check_mbist_fail_registers(input int failing, input int address);
    logic [31:0] value;
    for (int m = 0; m < MEMORIES; m++) begin
      reg_read(REG_MBIST_FAIL + 12'(4 * m), value);
      if (m == failing) begin
        note($sformatf("MBIST_FAIL_%0d 0x%08h", m, value));
        if (!value[31] || value[8:0] != 9'(address)) begin
          fail($sformatf("MBIST_FAIL_%0d is 0x%08h, expected failed at address %0d", m, value, address));
        end
      end else if (value[31]) begin
        fail($sformatf("MBIST_FAIL_%0d is 0x%08h, expected a pass", m, value));
      end
    end
  endtask

  // Runs

  // Sustained frame of four angles with motion
  task automatic run_workload();
    int cycles;
    int worst;
    logic [31:0] value;
    watchdog_limit = 120000;
    start_up();
    load_case("workload");
    load_setup("workload", 1'b0, 1'b0);
    check_setup_registers();
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    reg_read(REG_IRQ_ENABLE, value);
    if (value != 32'h3F) fail($sformatf("IRQ_ENABLE reads 0x%08h", value));
    expect_frame("workload", 0, 1'b0);
    worst = 0;
    for (int n = 0; n < expected("events", 4); n++) begin
      if (n > 0) wait_angle_idle(20000);
      play_event(n);
      expect_angle_busy(1'b1, $sformatf("after event %0d", n));
      if (n > 0) begin
        core_wait(600);
        read_angle_cycles(cycles, $sformatf("of angle %0d", n - 1));
        if (cycles > worst) worst = cycles;
      end
      core_wait(CAPTURE_CYCLES + 200 - (n > 0 ? 600 : 0));
      check_status(6'h0, (6'h1 << OVERRUN) | (6'h1 << CAPTURE_ERROR) | (6'h1 << FRAME_DISCARDED),
                   $sformatf("after the capture of event %0d", n));
    end
    wait_frames(1, 30000);
    read_angle_cycles(cycles, "of the last angle");
    if (cycles > worst) worst = cycles;
    $display("FIGURE angle_cycles %0d", worst);
    if (worst > ANGLE_LIMIT) fail($sformatf("angle_cycles %0d over %0d", worst, ANGLE_LIMIT));
    check_status(6'h1 << FRAME_SENT, (6'h1 << OVERRUN) | (6'h1 << FRAME_DISCARDED) | (6'h1 << CAPTURE_ERROR) | (6'h1 << MBIST_DONE),
                 "after the frame");
    wait_irq(1'b1, "with frame_sent enabled");
    clear_status();
    check_status(6'h0, 6'h3F, "after the clear");
    wait_irq(1'b0, "after the clear");
    finish_run();
  endtask

  // Two frames with an axial offset, a drain at reduced duty, and a drain held off
  task automatic run_frames();
    logic [31:0] state;
    int cycles;
    watchdog_limit = 160000;
    start_up();
    load_case("frames");
    load_setup("frames", 1'b0, 1'b0);
    for (int f = 0; f < expected("frames", 3); f++) expect_frame("frames", f, 1'b0);

    // Frame 0 at full rate
    play_event(0);
    read_state(state);
    if (!state[FRAME_OPEN]) fail("no frame open after a first angle");
    wait_angle_idle(20000);
    play_event(1);
    read_state(state);
    if (state[FRAME_OPEN]) fail("frame still open after its last angle");
    wait_angle_idle(20000);

    // MBIST refused while frame 0 waits or drains
    clear_status();
    reg_write(REG_MBIST_CONTROL, 32'h1);
    read_state(state);
    if (state[MBIST_BUSY]) fail("MBIST started while a frame drains");
    check_status(6'h1 << MBIST_REFUSED, 6'h1 << MBIST_DONE, "after an MBIST start during the drain");
    clear_status();

    // Frame 1 forms while frame 0 drains at one beat in eight
    ready_duty = 8;
    ready_mode = READY_DUTY;
    play_event(2);
    wait_angle_idle(20000);
    play_event(3);
    core_wait(600);
    read_angle_cycles(cycles, "of the first angle of frame 1, drain at 1/8 duty");
    if (cycles > ANGLE_LIMIT) fail($sformatf("angle cycles %0d over %0d with frame_ready at reduced duty", cycles, ANGLE_LIMIT));
    if (frames_received != 1) fail("frame 0 not drained at reduced duty");
    wait_angle_idle(20000);

    // Frame 1 held off while frame 2 captures and waits
    ready_mode = READY_HOLD;
    note("frame_ready held low");
    play_event(4);
    core_wait(2500);
    expect_angle_busy(1'b1, "while the angle waits for the drain");
    strobe_event(4'd2, 1'b1, 1'b1);
    note("event while the angle waits");
    core_wait(2000);
    check_status(6'h1 << OVERRUN, (6'h1 << FRAME_DISCARDED) | (6'h1 << CAPTURE_ERROR), "after the event during the wait");
    if (frames_received != 1) fail("frame 1 moved while frame_ready was low");
    ready_mode = READY_FULL;
    note("frame_ready released");
    wait_frames(3, 40000);
    check_status(6'h1 << FRAME_SENT, (6'h1 << FRAME_DISCARDED) | (6'h1 << CAPTURE_ERROR), "after frame 2");
    finish_run();
  endtask

  // Play every event of a case, checking capture_error after each capture
  task automatic play_capture_case(input string name);
    int error_expected;
    int frames_before;
    frames_before = frames_received;
    load_case(name);
    if (!expect_table.exists("events") || !expect_table.exists("frames")) fail({"case ", name, " has no expect.txt counts"});
    load_setup(name, 1'b0, 1'b0);
    for (int f = 0; f < expected("frames", 1); f++) expect_frame(name, f, 1'b0);
    for (int n = 0; n < expected("events", 1); n++) begin
      if (n > 0) wait_angle_idle(20000);
      clear_status();
      play_event(n);
      core_wait(CAPTURE_CYCLES + 100);
      error_expected = expected($sformatf("capture_error_%0d", n), 1);
      if (error_expected != 0) check_status(6'h1 << CAPTURE_ERROR, 6'h1 << OVERRUN, $sformatf("after faulty capture %0d", n));
      else check_status(6'h0, (6'h1 << OVERRUN) | (6'h1 << CAPTURE_ERROR), $sformatf("after capture %0d", n));
    end
    wait_frames(frames_before + expected("frames", 1), 40000);
  endtask

  // Capture errors: a stream that stops, one that starts mid-pair, a skewed one,
  // then clean streams on late legal beat timing
  task automatic run_capture_errors();
    watchdog_limit = 130000;
    start_up();
    play_capture_case("capture");

    // Legal late beats: sample 0 one or two cycles after cap_start, and
    // second beats in the third cycle of their period, with no error
    play_capture_case("late_beats");

    // Drop one second beat alone, which opens a frame that is never drained
    load_case("single");
    load_setup("single", 1'b0, 1'b0);
    wait_angle_idle(20000);
    clear_status();
    $readmemh({case_path("single"), "/rx_0.hex"}, rx_lines);
    for (int k = 600; k < CAPTURE_CYCLES && rx_drop_cycle < 0; k++) begin
      if (rx_lines[4*k][129] && !rx_lines[4*k][128]) rx_drop_cycle = k;
    end
    fire_event(0, 1'b1, 1'b0, 1'b1, 1'b0);
    note($sformatf("second beat dropped in stream cycle %0d", rx_drop_cycle));
    core_wait(CAPTURE_CYCLES + 100);
    rx_drop_cycle = -1;
    check_status(6'h1 << CAPTURE_ERROR, 6'h1 << OVERRUN, "after a capture missing one second beat");
    finish_run();
  endtask

  // Seed change during an angle, and tx_first into open and closed frames
  task automatic run_seed_change();
    watchdog_limit = 140000;
    start_up();
    load_case("single");
    load_setup("single", 1'b0, 1'b0);
    clear_status();

    // Open a frame, then discard it
    fire_event(0, 1'b1, 1'b0, 1'b1, 1'b0);
    wait_angle_idle(20000);
    check_status(6'h0, 6'h1 << FRAME_DISCARDED, "with a frame open");
    expect_frame("single", 0, 1'b0);
    play_event(0);
    core_wait(100);
    check_status(6'h1 << FRAME_DISCARDED, 6'h1 << OVERRUN, "after tx_first into an open frame");
    clear_status();
    wait_angle_idle(20000);

    // New seeds while the next angle forms, the closed frame still draining
    ready_duty = 4;
    ready_mode = READY_DUTY;
    expect_frame("single", 0, 1'b1);
    play_event(0);
    core_wait(CAPTURE_CYCLES + 4000);
    load_setup("single", 1'b1, 1'b0);
    core_wait(200);
    check_status(6'h0, (6'h1 << FRAME_DISCARDED) | (6'h1 << OVERRUN), "after tx_first during a drain");
    ready_mode = READY_FULL;
    wait_frames(2, 40000);

    // An angle without tx_first after a closed frame starts a frame
    load_setup("single", 1'b0, 1'b0);
    wait_angle_idle(20000);
    clear_status();
    expect_frame("single", 0, 1'b0);
    fire_event(0, 1'b1, 1'b0, 1'b0, 1'b1);
    wait_frames(3, 40000);
    check_status(6'h1 << FRAME_SENT, (6'h1 << FRAME_DISCARDED) | (6'h1 << OVERRUN), "after a frame started without tx_first");

    // Random seeds, whose differences go negative inside the aperture
    load_case("signed_seeds");
    load_setup("signed_seeds", 1'b0, 1'b0);
    wait_angle_idle(20000);
    clear_status();
    expect_frame("signed_seeds", 0, 1'b0);
    play_event(0);
    wait_frames(4, 40000);
    check_status(6'h1 << FRAME_SENT, (6'h1 << FRAME_DISCARDED) | (6'h1 << OVERRUN) | (6'h1 << CAPTURE_ERROR), "after the frame with random seeds");
    finish_run();
  endtask

  // MBIST on every memory, with events around it and a frame after it
  task automatic run_mbist();
    int cycles;
    logic [31:0] result;
    logic [31:0] state;
    watchdog_limit = 90000;
    start_up();
    reg_write(REG_IRQ_ENABLE, 32'h1 << MBIST_DONE);
    reg_write(REG_MBIST_CONTROL, 32'h1);
    read_state(state);
    if (!state[MBIST_BUSY]) fail("MBIST not running after its start");

    // Refuse a second start
    reg_write(REG_MBIST_CONTROL, 32'h1);
    check_status(6'h1 << MBIST_REFUSED, 6'h1 << MBIST_DONE, "after a start while MBIST runs");

    // Offer an event in every cycle until one is taken after MBIST
    fork
      begin
        while (!state[ANGLE_BUSY]) begin
          @(negedge clk_core);
          tx_valid = 1'b1;
          tx_angle = 4'd0;
          tx_first = 1'b0;
          tx_last = 1'b0;
        end
        tx_valid = 1'b0;
      end
      begin
        forever begin
          read_state(state);
          if (state[ANGLE_BUSY] || core_cycle > 40000) break;
          core_wait(10);
        end
      end
    join
    tx_valid = 1'b0;
    if (state[MBIST_BUSY] || !state[ANGLE_BUSY]) fail($sformatf("STATE 0x%01h after MBIST with events offered", state[3:0]));
    note("an event was taken after MBIST done");
    reg_read(REG_MBIST_CYCLES, result);
    cycles = result[15:0];
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > MBIST_LIMIT || cycles < MBIST_OPERATIONS) fail($sformatf("MBIST_CYCLES %0d", cycles));
    if (cycles != MBIST_RUN_CYCLES) fail($sformatf("MBIST_CYCLES %0d, the run takes %0d", cycles, MBIST_RUN_CYCLES));
    reg_read(REG_MBIST_RESULT, result);
    note($sformatf("MBIST_RESULT 0x%08h", result));
    if (!result[31] || result[18:0] != 0) fail($sformatf("MBIST_RESULT 0x%08h, expected every memory passing", result));
    check_mbist_fail_registers(-1, 0);
    check_status((6'h1 << MBIST_DONE) | (6'h1 << OVERRUN), 6'h0, "after MBIST");
    wait_irq(1'b1, "with mbist_done enabled");

    // Clear mbist_done alone
    reg_write(REG_STATUS, 32'h1 << MBIST_DONE);
    check_status(6'h1 << OVERRUN, 6'h1 << MBIST_DONE, "after clearing mbist_done");
    wait_irq(1'b0, "after clearing mbist_done");

    // The event's empty capture is an error, and the next frame discards its angle
    core_wait(CAPTURE_CYCLES + 100);
    check_status(6'h1 << CAPTURE_ERROR, 6'h0, "after a capture with no stream");
    clear_status();
    wait_irq(1'b0, "after the clear");
    load_case("single");
    load_setup("single", 1'b0, 1'b0);
    wait_angle_idle(20000);
    expect_frame("single", 0, 1'b0);
    play_event(0);
    wait_frames(1, 40000);
    check_status((6'h1 << FRAME_DISCARDED) | (6'h1 << FRAME_SENT), (6'h1 << CAPTURE_ERROR) | (6'h1 << OVERRUN),
                 "after the frame after MBIST");
    finish_run();
  endtask

  // MBIST with one planted fault
  task automatic run_mbist_fault();
    int cycles;
    int failing;
    int address;
    logic [31:0] result;
    watchdog_limit = 40000;
    if (!$value$plusargs("fault_index=%d", failing)) failing = 9;
    if (!$value$plusargs("fault_address=%d", address)) address = 0;
    start_up();
    perform_mbist(cycles, result);
    if (cycles != MBIST_RUN_CYCLES) fail($sformatf("MBIST_CYCLES %0d with a fault, the run takes %0d", cycles, MBIST_RUN_CYCLES));
    if (result[31] || result[18:0] != 19'(1 << failing)) begin
      fail($sformatf("MBIST_RESULT 0x%08h, expected memory %0d alone failing", result, failing));
    end
    check_mbist_fail_registers(failing, address);
    note($sformatf("memory %0d reported failing from address %0d", failing, address));
    finish_run();
  endtask

  // Core reset alone during capture, forming and drain
  task automatic run_reset_core();
    logic [31:0] state;
    logic [31:0] value;
    int response;
    int accepted_from;
    bit accepted;
    watchdog_limit = 110000;
    start_up();
    load_case("single");

    for (int phase = 0; phase < 3; phase++) begin
      load_setup("single", 1'b0, 1'b1);
      if (phase == 2) expect_frame("single", 0, 1'b0);
      play_event(0);
      case (phase)
        0: core_wait(700);
        1: core_wait(CAPTURE_CYCLES + 6000);
        default: while (frame_beat < 300) @(negedge clk_core);
      endcase
      note($sformatf("core reset during phase %0d (0 capture, 1 forming, 2 drain)", phase));

      // Access in the first cycle after the reset
      fork
        begin
          core_reset(CORE_RESET_MIN + 2);
          strobe_now(4'd0, 1'b1, 1'b1);
        end
        begin
          @(negedge clk_fabric);
          while (ahb_lock) @(negedge clk_fabric);
          ahb_lock = 1'b1;
          while (rst_core_n) @(negedge clk_fabric);
          while (!rst_core_n) @(negedge clk_fabric);
          ahb_issue(1'b0, REG_CONTROL, 32'h0, value, response);
          ahb_lock = 1'b0;
          note($sformatf("read in the first fabric cycle after the core reset: response %0d data 0x%08h", response, value));
          if (response == OKAY && value != 0) fail($sformatf("CONTROL reads 0x%08h after the core reset", value));
        end
      join
      stop_streams();
      core_wait(100);
      if (frame_valid) fail("frame_valid high after the core reset");
      read_state(state);
      if (state[3:0] != 0) fail($sformatf("STATE 0x%01h after an event in the first cycle after the core reset", state[3:0]));
      reg_read_settled(REG_CONTROL, value);
      if (value != 0) fail($sformatf("CONTROL 0x%08h after the core reset", value));
    end

    // Events in each cycle after the release
    accepted_from = -1;
    for (int offset = 0; offset < 32; offset++) begin
      core_reset(CORE_RESET_MIN);
      core_wait(offset);
      strobe_now(4'd0, 1'b0, 1'b0);
      core_wait(20);
      read_state(state);
      read_status(value);
      accepted = state[ANGLE_BUSY];
      note($sformatf("event %0d cycles after the core reset: accepted %0d, overrun %0d", offset, accepted, value[OVERRUN]));
      if (accepted && accepted_from < 0) accepted_from = offset;
      if (!accepted && accepted_from >= 0) fail("an event ignored after an earlier one was accepted");
      if (accepted && value[OVERRUN]) fail("overrun set by an accepted event");
      if (accepted_from >= 0 && offset >= accepted_from + 2) break;
    end
    if (accepted_from < 1) fail($sformatf("first accepted event %0d cycles after the core reset", accepted_from));
    note($sformatf("events accepted from %0d cycles after the core reset", accepted_from));
    for (int offset = accepted_from - 2; offset < accepted_from; offset++) begin
      core_reset(CORE_RESET_MIN);
      core_wait(offset);
      strobe_now(4'd0, 1'b0, 1'b0);
      core_wait(20);
      read_status(value);
      if (!value[OVERRUN]) fail($sformatf("no overrun for an event %0d cycles after the core reset", offset));
    end

    // The design recovers
    core_reset(CORE_RESET_MIN);
    load_setup("single", 1'b0, 1'b1);
    expect_frame("single", 0, 1'b0);
    play_event(0);
    wait_frames(1, 40000);
    check_status(6'h1 << FRAME_SENT, (6'h1 << OVERRUN) | (6'h1 << CAPTURE_ERROR), "after the frame after the core reset");
    finish_run();
  endtask

  // Fabric reset alone during AHB writes and while the core forms
  task automatic run_reset_fabric();
    logic [31:0] value;
    int response;
    watchdog_limit = 60000;
    start_up();
    load_case("single");

    // Reset the fabric in the middle of the setup writes
    fork
      load_setup("single", 1'b0, 1'b1);
      begin
        core_wait(1200);
        while (!ahb_hsel) @(negedge clk_fabric);
        fabric_wait(1);
        note("fabric reset during the setup writes");

        // Hold the bus through the reset so that the first access is the bench's own
        #0.1;
        rst_fabric_n = 1'b0;
        fabric_wait(FABRIC_RESET_MIN + 1);
        if (ahb_lock) fail("an access still holds the bus during the fabric reset");
        ahb_lock = 1'b1;
        rst_fabric_n = 1'b1;
        ahb_issue(1'b0, REG_ID, 32'h0, value, response);
        ahb_lock = 1'b0;
        note($sformatf("read in the first cycle after the fabric reset: %0d wait states, response %0d data 0x%08h",
                       address_waits, response, value));
        if (response != OKAY || value != ID_VALUE) fail("first access after the fabric reset failed");

        // The slave leaves reset on the second rising edge, so the third takes the address
        if (response != ABORTED && address_waits != 2) fail($sformatf("%0d wait states after the fabric reset, expected 2", address_waits));
      end
    join

    // Core traffic goes on through a fabric reset
    reg_write(REG_IRQ_ENABLE, 32'h1 << OVERRUN);
    expect_frame("single", 0, 1'b0);
    play_event(0);
    core_wait(CAPTURE_CYCLES + 3000);
    strobe_event(4'd0, 1'b0, 1'b0);
    wait_irq(1'b1, "after an overrun");
    fork
      ahb_access(1'b0, REG_STATE, 32'h0, value, response);
      begin
        fabric_wait(3);
        note("fabric reset during a read");
        fabric_reset(FABRIC_RESET_MIN);
      end
    join
    wait_irq(1'b1, "after the fabric reset");
    check_status(6'h1 << OVERRUN, 6'h1 << CAPTURE_ERROR, "after the fabric reset");
    wait_frames(1, 40000);
    check_status(6'h1 << FRAME_SENT, 6'h1 << CAPTURE_ERROR, "after the frame");
    finish_run();
  endtask

  // One register write with a reset started a given number of cycles into it
  int sweep_responses [3];

  task automatic interrupted_write(input int which, input int offset, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] value;
    logic [31:0] unused;
    int response;
    fork
      ahb_access(1'b1, REG_CONTROL, new_value, unused, response);
      begin
        @(negedge clk_fabric);
        while (!ahb_hsel) #1;
        if (which == 1) begin
          fabric_wait(offset);
          fabric_reset(FABRIC_RESET_MIN);
        end else begin
          core_wait(offset);
          if (which == 0) begin
            core_reset(CORE_RESET_MIN);
          end else begin
            fork
              core_reset(CORE_RESET_MIN);
              fabric_reset(FABRIC_RESET_MIN);
            join
          end
        end
      end
    join
    sweep_responses[response]++;

    // A core reset before the request can have crossed into the core aborts the access
    if (which == 0 && offset <= 2 && response != ERROR) fail($sformatf("response %0d for a core reset %0d cycles into a write", response, offset));
    if (which != 0) fabric_wait(FABRIC_SETTLE);
    reg_read_settled(REG_CONTROL, value);
    if (which == 1) begin
      if (response == ERROR) fail("ERROR response for a fabric reset alone");
      if (value != old_value && value != new_value) fail($sformatf("CONTROL 0x%08h after a write interrupted by the fabric reset", value));
    end else if (value != 0 && value != new_value) begin
      fail($sformatf("CONTROL 0x%08h after a write interrupted by the core reset", value));
    end
    reg_write_settled(REG_CONTROL, old_value);
    reg_read_settled(REG_CONTROL, value);
    if (value != old_value) fail($sformatf("CONTROL 0x%08h after a write of 0x%08h", value, old_value));
  endtask

  // Resets at their minimum length, alone, together and across one access
  task automatic run_reset_min();
    int seed;
    int length;
    int start;
    logic [31:0] value;
    watchdog_limit = 90000;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    start_up();

    // Random start state
    repeat (random_below(4) + 2) begin
      case (random_below(4))
        0: strobe_event(4'(random_below(16)), 1'(random_below(2)), 1'(random_below(2)));
        1: reg_write(REG_CONTROL, random_below(8));
        2: reg_write(REG_IRQ_ENABLE, random_below(64));
        default: reg_write(REG_MBIST_CONTROL, 32'h1);
      endcase
      core_wait(random_below(2000));
    end
    note("random start state reached");

    // Each reset alone and both together
    core_reset(CORE_RESET_MIN);
    reg_write_settled(REG_CONTROL, 32'h3);
    reg_read_settled(REG_CONTROL, value);
    if (value != 3) fail("CONTROL not written after a minimum core reset");
    core_wait(random_below(500));
    fabric_reset(FABRIC_RESET_MIN);
    fabric_wait(FABRIC_SETTLE);
    reg_read(REG_CONTROL, value);
    if (value != 3) fail($sformatf("CONTROL 0x%08h after a fabric reset alone", value));
    core_wait(random_below(500));
    fork
      core_reset(CORE_RESET_MIN);
      fabric_reset(FABRIC_RESET_MIN);
    join
    fabric_wait(FABRIC_SETTLE);
    reg_read_settled(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL 0x%08h after both resets", value));
    note("minimum resets alone and together done");

    // Refuse a halfword and an unaligned word
    for (int kind = 0; kind < 2; kind++) begin
      int response;
      logic [31:0] unused;
      transfer_size = kind == 0 ? 3'd1 : 3'd2;
      ahb_access(1'b1, kind == 0 ? REG_CONTROL : REG_CONTROL + 12'h2, 32'h7, unused, response);
      transfer_size = 3'd2;
      if (response != ERROR) fail($sformatf("transfer %0d (0 halfword, 1 unaligned) ended with response %0d", kind, response));
      reg_read(REG_CONTROL, value);
      if (value != 0) fail($sformatf("CONTROL 0x%08h after a refused write", value));
    end
    note("halfword and unaligned writes refused");

    // Write and read back the whole angle table
    for (int entry = 0; entry < 48; entry++) reg_write(12'h100 + 12'(16 * (entry / 3) + 4 * (entry % 3)), 32'h5A00_0000 ^ (32'h9E3779 * (entry + 1)));
    for (int entry = 0; entry < 48; entry++) begin
      logic [11:0] address;
      address = 12'h100 + 12'(16 * (entry / 3) + 4 * (entry % 3));
      reg_read(address, value);
      if (value != ((32'h5A00_0000 ^ (32'h9E3779 * (entry + 1))) & 32'hFF_FFFF)) fail($sformatf("register 0x%03h reads 0x%08h", address, value));
    end
    note("angle table read back");

    // Unlisted addresses
    reg_write(12'h0FC, 32'h1234_5678);
    reg_read(12'h0FC, value);
    if (value != 0) fail($sformatf("unlisted address reads 0x%08h", value));
    reg_read(REG_MBIST_CONTROL, value);
    if (value != 0) fail($sformatf("MBIST_CONTROL reads 0x%08h", value));

    // Measure one access in core cycles
    start = core_cycle;
    reg_write(REG_CONTROL, 32'h6);
    length = core_cycle - start + 4;
    note($sformatf("a register write takes up to %0d core cycles", length));

    // Sweep the reset start over every cycle of the access
    for (int which = 0; which < 3; which++) begin
      sweep_responses = '{0, 0, 0};
      case (which)
        0: for (int offset = 0; offset < length; offset++) interrupted_write(0, offset, 32'h6, 32'h1);
        1: for (int offset = 0; offset < length / 2 + 2; offset++) interrupted_write(1, offset, 32'h6, 32'h2);
        default: for (int offset = 0; offset < length; offset += 2) interrupted_write(2, offset, 32'h6, 32'h5);
      endcase
      note($sformatf("reset %0d (0 core, 1 fabric, 2 both) swept across a write: %0d OKAY, %0d ERROR, %0d abandoned with the bus",
                     which, sweep_responses[OKAY], sweep_responses[ERROR], sweep_responses[ABORTED]));
    end

    // The design works afterwards
    load_case("single");
    load_setup("single", 1'b0, 1'b1);
    expect_frame("single", 0, 1'b0);
    clear_status();
    play_event(0);
    wait_frames(1, 40000);
    check_status(6'h1 << FRAME_SENT, (6'h1 << OVERRUN) | (6'h1 << CAPTURE_ERROR), "after the frame");
    finish_run();
  endtask

  // An MBIST start and a transmit event meeting in the arbiter
  task automatic run_arbiter();
    logic [31:0] state;
    logic [31:0] status;
    logic [31:0] unused;
    int response;
    int event_wins;
    int mbist_wins;
    watchdog_limit = 60000;
    start_up();
    event_wins = 0;
    mbist_wins = 0;
    for (int offset = 0; offset < 48; offset++) begin
      fork
        ahb_access(1'b1, REG_MBIST_CONTROL, 32'h1, unused, response);
        begin
          @(negedge clk_fabric);
          while (!ahb_hsel) #1;
          core_wait(offset);
          strobe_event(4'd0, 1'b0, 1'b0);
        end
      join
      core_wait(40);
      read_state(state);
      read_status(status);
      if (state[ANGLE_BUSY] && !state[MBIST_BUSY] && status[MBIST_REFUSED] && !status[OVERRUN]) begin
        event_wins++;
      end else if (!state[ANGLE_BUSY] && state[MBIST_BUSY] && status[OVERRUN] && !status[MBIST_REFUSED]) begin
        mbist_wins++;
      end else begin
        fail($sformatf("event %0d core cycles into an MBIST start: STATE 0x%01h STATUS 0x%02h", offset, state[3:0], status[5:0]));
      end
      core_reset(CORE_RESET_MIN);
      reg_read_settled(REG_ID, unused);
    end
    note($sformatf("event won %0d times, MBIST start won %0d times", event_wins, mbist_wins));
    if (event_wins == 0 || mbist_wins == 0) fail("the sweep did not cross the MBIST start");
    finish_run();
  endtask

  // Run selection

  initial begin
    string test;
    for (int g = 0; g < 4; g++) rx_data[g] = '0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note({"run ", test});
    case (test)
      "workload":       run_workload();
      "frames":         run_frames();
      "capture_errors": run_capture_errors();
      "seed_change":    run_seed_change();
      "mbist":          run_mbist();
      "mbist_fault":    run_mbist_fault();
      "reset_core":     run_reset_core();
      "reset_fabric":   run_reset_fabric();
      "reset_min":      run_reset_min();
      "arbiter":        run_arbiter();
      default: begin
        fail({"unknown run ", test});
        finish_run();
      end
    endcase
  end

endmodule
