// Four-state reset check of machias_bf

`timescale 1ns/1ps

module machias_bf_reset_tb;

  localparam real CORE_PERIOD   = 8.333;
  localparam real FABRIC_PERIOD = 20.0;

  // Minimum reset lengths
  localparam int CORE_RESET_CORE_CYCLES   = 8;
  localparam int CORE_RESET_FABRIC_CYCLES = 3;
  localparam int FABRIC_RESET_CYCLES      = 4;

  // Control outputs are checked from this core cycle after both releases
  localparam int KNOWN_FROM_CYCLE = 0;
  localparam int RUN_CYCLES       = 400;

  localparam int CONTROLS = 5;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         rx0_valid;
  logic         rx0_first;
  logic [127:0] rx0_data;
  logic         rx1_valid;
  logic         rx1_first;
  logic [127:0] rx1_data;
  logic         rx2_valid;
  logic         rx2_first;
  logic [127:0] rx2_data;
  logic         rx3_valid;
  logic         rx3_first;
  logic [127:0] rx3_data;
  logic         tx_valid;
  logic [3:0]   tx_angle;
  logic         tx_first;
  logic         tx_last;
  logic         frame_valid;
  logic [63:0]  frame_data;
  logic         frame_last;
  logic         frame_ready;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  machias_bf dut (.*);

  // Run both clocks, the fabric clock out of phase
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Hold every input at a known idle value
  initial begin
    rx0_valid   = 1'b0;
    rx0_first   = 1'b0;
    rx0_data    = '0;
    rx1_valid   = 1'b0;
    rx1_first   = 1'b0;
    rx1_data    = '0;
    rx2_valid   = 1'b0;
    rx2_first   = 1'b0;
    rx2_data    = '0;
    rx3_valid   = 1'b0;
    rx3_first   = 1'b0;
    rx3_data    = '0;
    tx_valid    = 1'b0;
    tx_angle    = '0;
    tx_first    = 1'b0;
    tx_last     = 1'b0;
    frame_ready = 1'b1;
    ahb_hsel    = 1'b0;
    ahb_haddr   = '0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = 3'd2;
    ahb_hburst  = '0;
    ahb_hprot   = '0;
    ahb_hwdata  = '0;
    ahb_hready  = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // Count clock edges with each reset low
  int  core_edges_in_core_reset = 0;
  int  fabric_edges_in_core_reset = 0;
  int  fabric_edges_in_fabric_reset = 0;
  bit  checking = 1'b0;
  int  core_cycle = -1;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0)
      core_edges_in_core_reset++;
    if (checking)
      core_cycle++;
  end

  always @(posedge clk_fabric) begin
    if (rst_core_n === 1'b0)
      fabric_edges_in_core_reset++;
    if (rst_fabric_n === 1'b0)
      fabric_edges_in_fabric_reset++;
  end

  // Apply both resets from time zero and release each at its minimum
  initial begin
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    $display("reset_x: both resets asserted at %0.1f ns", $realtime);
    fork
      begin
        wait (core_edges_in_core_reset >= CORE_RESET_CORE_CYCLES && fabric_edges_in_core_reset >= CORE_RESET_FABRIC_CYCLES);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        $display("reset_x: rst_core_n released at %0.1f ns after %0d core and %0d fabric cycles", $realtime, core_edges_in_core_reset, fabric_edges_in_core_reset);
      end
      begin
        wait (fabric_edges_in_fabric_reset >= FABRIC_RESET_CYCLES);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        $display("reset_x: rst_fabric_n released at %0.1f ns after %0d fabric cycles", $realtime, fabric_edges_in_fabric_reset);
      end
    join
    checking = 1'b1;
  end

  // Sample the control outputs between clock edges
  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{"frame_valid", "frame_last", "ahb_hreadyout", "ahb_hresp", "irq"};
  realtime             first_known [CONTROLS];
  int                  unknown_samples [CONTROLS];
  int                  samples = 0;

  assign controls = {irq, ahb_hresp, ahb_hreadyout, frame_last, frame_valid};

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first_known[i]     = -1.0;
      unknown_samples[i] = 0;
    end
  end

  task automatic sample_controls();
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        first_known[i] = -1.0;
        if (checking && core_cycle >= KNOWN_FROM_CYCLE) begin
          if (unknown_samples[i] == 0)
            $display("reset_x: ERROR %s is %b at %0.1f ns, core cycle %0d after release", control_names[i], controls[i], $realtime, core_cycle);
          unknown_samples[i]++;
        end
      end else if (first_known[i] < 0.0) begin
        first_known[i] = $realtime;
      end
    end
    if (checking && core_cycle >= KNOWN_FROM_CYCLE)
      samples++;
  endtask

  always @(negedge clk_core)
    sample_controls();

  always @(negedge clk_fabric)
    sample_controls();

  // Count the unknown bits of a data bus
  function automatic int unknown_bits(input logic [127:0] value, input int width);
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
    $display("reset_x: checking %0d control outputs from core cycle %0d after release", CONTROLS, KNOWN_FROM_CYCLE);
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
      if (core_cycle > 0 && core_cycle % 100 == 0)
        $display("reset_x: core cycle %0d after release", core_cycle);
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

    $display("reset_x: data frame_data %0d of 64 bits unknown, ahb_hrdata %0d of 32, scan_out %0d of 34",
             unknown_bits(128'(frame_data), 64), unknown_bits(128'(ahb_hrdata), 32), unknown_bits(128'(scan_out), 34));

    if (samples == 0) begin
      $display("reset_x: FAIL no sample was taken");
      failures++;
    end
    if (failures == 0)
      $display("RESET_X PASS machias_bf: %0d control outputs known over %0d samples from core cycle %0d after release", CONTROLS, samples, KNOWN_FROM_CYCLE);
    else
      $display("RESET_X FAIL machias_bf: %0d control outputs unknown after release", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100us;
    $display("RESET_X FAIL machias_bf: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
