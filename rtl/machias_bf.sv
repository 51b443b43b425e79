// MACHIAS-BF top level

module machias_bf (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic         rx0_valid,
  input  logic         rx0_first,
  input  logic [127:0] rx0_data,
  input  logic         rx1_valid,
  input  logic         rx1_first,
  input  logic [127:0] rx1_data,
  input  logic         rx2_valid,
  input  logic         rx2_first,
  input  logic [127:0] rx2_data,
  input  logic         rx3_valid,
  input  logic         rx3_first,
  input  logic [127:0] rx3_data,

  input  logic         tx_valid,
  input  logic [3:0]   tx_angle,
  input  logic         tx_first,
  input  logic         tx_last,

  output logic         frame_valid,
  output logic [63:0]  frame_data,
  output logic         frame_last,
  input  logic         frame_ready,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]  scan_out
);

  logic             core_rst_n;
  logic             fabric_rst_n;

  logic             seq_cap_start;
  logic             seq_beam_pixel;
  logic             seq_beam_line_start;
  logic [23:0]      seq_beam_tx_delay;
  logic             seq_beam_seed_valid;
  logic [6:0]       seq_beam_seed_index;
  logic [31:0]      seq_beam_seed_data;
  logic             mbist_bist_enable;
  logic [8:0]       mbist_bist_address;
  logic             mbist_bist_write;
  logic             mbist_bist_read;
  logic             mbist_bist_background;
  logic             mbist_bist_compare;

  logic             group_rst_n;
  logic             cap_start;
  logic             beam_pixel;
  logic             beam_line_start;
  logic [23:0]      beam_tx_delay;
  logic             beam_seed_valid;
  logic [6:0]       beam_seed_index;
  logic [31:0]      beam_seed_data;
  logic             bist_enable;
  logic [8:0]       bist_address;
  logic             bist_write;
  logic             bist_read;
  logic             bist_background;
  logic             bist_compare;

  logic [3:0]       cap_done;
  logic [3:0]       cap_error;
  logic [3:0]       sum_valid;
  logic [19:0]      sum_data0;
  logic [19:0]      sum_data1;
  logic [19:0]      sum_data2;
  logic [19:0]      sum_data3;
  logic [15:0]      group_fail;
  logic [1:0]       bank_fail;

  logic             angle_start;
  logic             angle_first;
  logic             angle_last;
  logic             angle_written;
  logic [5:0]       drain_lines_read;
  logic             pipeline_empty;
  logic             drain_idle;
  logic             frame_sent;

  logic             host_request;
  logic [11:0]      host_address;
  logic             host_write;
  logic [31:0]      host_write_data;
  logic             host_acknowledge;
  logic [31:0]      host_read_data;
  logic [2:0]       scale_shift;
  logic [3:0]       angle_select;
  logic [23:0]      angle_t0;
  logic [23:0]      angle_tl;
  logic [23:0]      angle_tp;
  logic             seed_write_request;
  logic [5:0]       seed_write_address;
  logic [63:0]      seed_write_data;
  logic             seed_write_done;
  logic             mbist_start_request;
  logic             event_overrun;
  logic             event_capture_error;
  logic             event_frame_discarded;
  logic             event_mbist_refused;
  logic             state_angle_busy;
  logic             state_mbist_busy;
  logic             state_frame_open;
  logic             state_drain_pending;
  logic [15:0]      angle_cycles;
  logic             irq_core;

  logic             mbist_start;
  logic             mbist_busy;
  logic             mbist_done;
  logic             seed_bist_enable;
  logic [5:0]       seed_bist_address;
  logic             seed_bist_write;
  logic             seed_bist_read;
  logic [63:0]      seed_bist_data;
  logic [63:0]      seed_read_data;
  logic [15:0]      mbist_cycles;
  logic [18:0]      mbist_failed;
  logic             mbist_passed;
  logic [18:0][8:0] mbist_fail_address;

  // Synchronize reset release in each domain
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tx_valid              (tx_valid),
    .tx_angle              (tx_angle),
    .tx_first              (tx_first),
    .tx_last               (tx_last),
    .rx_valid              ({rx3_valid, rx2_valid, rx1_valid, rx0_valid}),
    .rx_first              ({rx3_first, rx2_first, rx1_first, rx0_first}),
    .cap_start             (seq_cap_start),
    .cap_done              (cap_done),
    .cap_error             (cap_error),
    .beam_pixel            (seq_beam_pixel),
    .beam_line_start       (seq_beam_line_start),
    .beam_tx_delay         (seq_beam_tx_delay),
    .beam_seed_valid       (seq_beam_seed_valid),
    .beam_seed_index       (seq_beam_seed_index),
    .beam_seed_data        (seq_beam_seed_data),
    .angle_start           (angle_start),
    .angle_first           (angle_first),
    .angle_last            (angle_last),
    .angle_written         (angle_written),
    .drain_lines_read      (drain_lines_read),
    .pipeline_empty        (pipeline_empty),
    .drain_idle            (drain_idle),
    .frame_sent            (frame_sent),
    .angle_select          (angle_select),
    .angle_t0              (angle_t0),
    .angle_tl              (angle_tl),
    .angle_tp              (angle_tp),
    .seed_write_request    (seed_write_request),
    .seed_write_address    (seed_write_address),
    .seed_write_data       (seed_write_data),
    .seed_write_done       (seed_write_done),
    .mbist_start_request   (mbist_start_request),
    .event_overrun         (event_overrun),
    .event_capture_error   (event_capture_error),
    .event_frame_discarded (event_frame_discarded),
    .event_mbist_refused   (event_mbist_refused),
    .state_angle_busy      (state_angle_busy),
    .state_mbist_busy      (state_mbist_busy),
    .state_frame_open      (state_frame_open),
    .state_drain_pending   (state_drain_pending),
    .angle_cycles          (angle_cycles),
    .mbist_start           (mbist_start),
    .mbist_busy            (mbist_busy),
    .mbist_done            (mbist_done),
    .seed_bist_enable      (seed_bist_enable),
    .seed_bist_address     (seed_bist_address),
    .seed_bist_write       (seed_bist_write),
    .seed_bist_read        (seed_bist_read),
    .seed_bist_data        (seed_bist_data),
    .seed_read_data        (seed_read_data)
  );

  // Launch stage to the partitions and the compound banks
  broadcast_stage u_broadcast (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rst_pin_n          (rst_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .cap_start_in       (seq_cap_start),
    .beam_pixel_in      (seq_beam_pixel),
    .beam_line_start_in (seq_beam_line_start),
    .beam_tx_delay_in   (seq_beam_tx_delay),
    .beam_seed_valid_in (seq_beam_seed_valid),
    .beam_seed_index_in (seq_beam_seed_index),
    .beam_seed_data_in  (seq_beam_seed_data),
    .bist_enable_in     (mbist_bist_enable),
    .bist_address_in    (mbist_bist_address),
    .bist_write_in      (mbist_bist_write),
    .bist_read_in       (mbist_bist_read),
    .bist_background_in (mbist_bist_background),
    .bist_compare_in    (mbist_bist_compare),
    .group_rst_n        (group_rst_n),
    .cap_start          (cap_start),
    .beam_pixel         (beam_pixel),
    .beam_line_start    (beam_line_start),
    .beam_tx_delay      (beam_tx_delay),
    .beam_seed_valid    (beam_seed_valid),
    .beam_seed_index    (beam_seed_index),
    .beam_seed_data     (beam_seed_data),
    .bist_enable        (bist_enable),
    .bist_address       (bist_address),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare)
  );

  // Channel-group partitions
  channel_group u_group0 (
    .clk_core        (clk_core),
    .rst_n           (group_rst_n),
    .rx_valid        (rx0_valid),
    .rx_first        (rx0_first),
    .rx_data         (rx0_data),
    .group_index     (2'd0),
    .cap_start       (cap_start),
    .cap_done        (cap_done[0]),
    .cap_error       (cap_error[0]),
    .beam_pixel      (beam_pixel),
    .beam_line_start (beam_line_start),
    .beam_tx_delay   (beam_tx_delay),
    .beam_seed_valid (beam_seed_valid),
    .beam_seed_index (beam_seed_index),
    .beam_seed_data  (beam_seed_data),
    .sum_valid       (sum_valid[0]),
    .sum_data        (sum_data0),
    .bist_enable     (bist_enable),
    .bist_address    (bist_address),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_fail       (group_fail[3:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0])
  );

  channel_group u_group1 (
    .clk_core        (clk_core),
    .rst_n           (group_rst_n),
    .rx_valid        (rx1_valid),
    .rx_first        (rx1_first),
    .rx_data         (rx1_data),
    .group_index     (2'd1),
    .cap_start       (cap_start),
    .cap_done        (cap_done[1]),
    .cap_error       (cap_error[1]),
    .beam_pixel      (beam_pixel),
    .beam_line_start (beam_line_start),
    .beam_tx_delay   (beam_tx_delay),
    .beam_seed_valid (beam_seed_valid),
    .beam_seed_index (beam_seed_index),
    .beam_seed_data  (beam_seed_data),
    .sum_valid       (sum_valid[1]),
    .sum_data        (sum_data1),
    .bist_enable     (bist_enable),
    .bist_address    (bist_address),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_fail       (group_fail[7:4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6])
  );

  channel_group u_group2 (
    .clk_core        (clk_core),
    .rst_n           (group_rst_n),
    .rx_valid        (rx2_valid),
    .rx_first        (rx2_first),
    .rx_data         (rx2_data),
    .group_index     (2'd2),
    .cap_start       (cap_start),
    .cap_done        (cap_done[2]),
    .cap_error       (cap_error[2]),
    .beam_pixel      (beam_pixel),
    .beam_line_start (beam_line_start),
    .beam_tx_delay   (beam_tx_delay),
    .beam_seed_valid (beam_seed_valid),
    .beam_seed_index (beam_seed_index),
    .beam_seed_data  (beam_seed_data),
    .sum_valid       (sum_valid[2]),
    .sum_data        (sum_data2),
    .bist_enable     (bist_enable),
    .bist_address    (bist_address),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_fail       (group_fail[11:8]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12])
  );

  channel_group u_group3 (
    .clk_core        (clk_core),
    .rst_n           (group_rst_n),
    .rx_valid        (rx3_valid),
    .rx_first        (rx3_first),
    .rx_data         (rx3_data),
    .group_index     (2'd3),
    .cap_start       (cap_start),
    .cap_done        (cap_done[3]),
    .cap_error       (cap_error[3]),
    .beam_pixel      (beam_pixel),
    .beam_line_start (beam_line_start),
    .beam_tx_delay   (beam_tx_delay),
    .beam_seed_valid (beam_seed_valid),
    .beam_seed_index (beam_seed_index),
    .beam_seed_data  (beam_seed_data),
    .sum_valid       (sum_valid[3]),
    .sum_data        (sum_data3),
    .bist_enable     (bist_enable),
    .bist_address    (bist_address),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_background (bist_background),
    .bist_compare    (bist_compare),
    .bist_fail       (group_fail[15:12]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18])
  );

  // Top chains are stitched after synthesis
  assign scan_out[33:24] = '0;

  // Pixel sum, motion compensation, compound banks and drain
  compound_path u_compound (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sum_valid        (sum_valid),
    .sum_data0        (sum_data0),
    .sum_data1        (sum_data1),
    .sum_data2        (sum_data2),
    .sum_data3        (sum_data3),
    .angle_start      (angle_start),
    .angle_first      (angle_first),
    .angle_last       (angle_last),
    .scale_shift      (scale_shift),
    .angle_written    (angle_written),
    .drain_lines_read (drain_lines_read),
    .pipeline_empty   (pipeline_empty),
    .drain_idle       (drain_idle),
    .frame_sent       (frame_sent),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_last       (frame_last),
    .frame_ready      (frame_ready),
    .bist_enable      (bist_enable),
    .bist_address     (bist_address),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_background  (bist_background),
    .bist_compare     (bist_compare),
    .bist_fail        (bank_fail)
  );

  // AHB-Lite slave on the fabric clock
  ahb_slave u_ahb (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .rst_pin_n        (rst_fabric_n),
    .core_rst_n       (rst_core_n),
    .test_mode        (test_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .host_request     (host_request),
    .host_address     (host_address),
    .host_write       (host_write),
    .host_write_data  (host_write_data),
    .host_acknowledge (host_acknowledge),
    .host_read_data   (host_read_data)
  );

  // Registers on the core clock
  register_file u_regs (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .host_request          (host_request),
    .host_address          (host_address),
    .host_write            (host_write),
    .host_write_data       (host_write_data),
    .host_acknowledge      (host_acknowledge),
    .host_read_data        (host_read_data),
    .scale_shift           (scale_shift),
    .angle_select          (angle_select),
    .angle_load            (seq_cap_start),
    .angle_t0              (angle_t0),
    .angle_tl              (angle_tl),
    .angle_tp              (angle_tp),
    .seed_write_request    (seed_write_request),
    .seed_write_address    (seed_write_address),
    .seed_write_data       (seed_write_data),
    .seed_write_done       (seed_write_done),
    .mbist_start_request   (mbist_start_request),
    .event_overrun         (event_overrun),
    .event_capture_error   (event_capture_error),
    .event_frame_discarded (event_frame_discarded),
    .event_mbist_refused   (event_mbist_refused),
    .event_mbist_done      (mbist_done),
    .event_frame_sent      (frame_sent),
    .state_angle_busy      (state_angle_busy),
    .state_mbist_busy      (state_mbist_busy),
    .state_frame_open      (state_frame_open),
    .state_drain_pending   (state_drain_pending),
    .angle_cycles          (angle_cycles),
    .mbist_cycles          (mbist_cycles),
    .mbist_failed          (mbist_failed),
    .mbist_passed          (mbist_passed),
    .mbist_fail_address    (mbist_fail_address),
    .irq_core              (irq_core)
  );

  // Interrupt into the fabric domain
  sync_2ff u_irq_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  // Memory BIST
  mbist_controller u_mbist (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .start             (mbist_start),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .bist_enable       (mbist_bist_enable),
    .bist_address      (mbist_bist_address),
    .bist_write        (mbist_bist_write),
    .bist_read         (mbist_bist_read),
    .bist_background   (mbist_bist_background),
    .bist_compare      (mbist_bist_compare),
    .group_fail        (group_fail),
    .bank_fail         (bank_fail),
    .seed_bist_enable  (seed_bist_enable),
    .seed_bist_address (seed_bist_address),
    .seed_bist_write   (seed_bist_write),
    .seed_bist_read    (seed_bist_read),
    .seed_bist_data    (seed_bist_data),
    .seed_read_data    (seed_read_data),
    .cycles            (mbist_cycles),
    .failed            (mbist_failed),
    .passed            (mbist_passed),
    .fail_address      (mbist_fail_address)
  );

  // Launch record for the partition latency check, removed with the assertions in synthesis
  logic [10:0] launch_history;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_history <= '0;
    end else begin
      launch_history <= {launch_history[9:0], beam_pixel};
    end
  end

  // Check that the four partitions stay in step, once reset has been seen
  logic checks_armed = 1'b0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed && group_rst_n && !test_mode) begin
      assert (sum_valid == 4'b0000 || sum_valid == 4'b1111)
        else $error("partial sums out of step: sum_valid %b", sum_valid);
      assert (sum_valid[0] == launch_history[10])
        else $error("partial sum not 11 cycles after its pixel: sum_valid %b", sum_valid);
      assert (cap_done == 4'b0000 || cap_done == 4'b1111)
        else $error("capture ends out of step: cap_done %b", cap_done);
    end
  end

endmodule
