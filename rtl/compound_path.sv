// Compounding datapath

module compound_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  sum_valid,
  input  logic [19:0] sum_data0,
  input  logic [19:0] sum_data1,
  input  logic [19:0] sum_data2,
  input  logic [19:0] sum_data3,
  input  logic        angle_start,
  input  logic        angle_first,
  input  logic        angle_last,
  input  logic [2:0]  scale_shift,
  output logic        angle_written,
  output logic [5:0]  drain_lines_read,
  output logic        pipeline_empty,
  output logic        drain_idle,
  output logic        frame_sent,
  output logic        frame_valid,
  output logic [63:0] frame_data,
  output logic        frame_last,
  input  logic        frame_ready,
  input  logic        bist_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_background,
  input  logic        bist_compare,
  output logic [1:0]  bist_fail
);

  logic               pixel_valid;
  logic signed [15:0] pixel_value;
  logic [4:0]         pixel_line;
  logic [6:0]         pixel_position;
  logic               sum_busy;
  logic [3:0]         buffer_read_word;
  logic [63:0]        buffer_read_data;
  logic               buffer_release;
  logic               buffer_empty;
  logic               reference_request;
  logic               reference_bank;
  logic [8:0]         reference_address;
  logic               reference_valid;
  logic [63:0]        reference_data;
  logic               shift_valid;
  logic signed [5:0]  shift_value;
  logic [4:0]         shift_line;
  logic [1:0]         shift_segment;
  logic               estimator_busy;
  logic               drain_request;
  logic               drain_bank;
  logic [8:0]         drain_address;
  logic               drain_grant;
  logic               drain_valid;
  logic [63:0]        drain_data;
  logic               frame_closed;

  pixel_sum u_pixel_sum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_data0      (sum_data0),
    .sum_data1      (sum_data1),
    .sum_data2      (sum_data2),
    .sum_data3      (sum_data3),
    .angle_start    (angle_start),
    .scale_shift    (scale_shift),
    .pixel_valid    (pixel_valid),
    .pixel_value    (pixel_value),
    .pixel_line     (pixel_line),
    .pixel_position (pixel_position),
    .busy           (sum_busy)
  );

  line_buffer u_line_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .angle_start     (angle_start),
    .write_valid     (pixel_valid),
    .write_value     (pixel_value),
    .read_word       (buffer_read_word),
    .read_data       (buffer_read_data),
    .release_segment (buffer_release),
    .empty           (buffer_empty)
  );

  motion_estimator u_estimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .angle_start       (angle_start),
    .angle_first       (angle_first),
    .pixel_valid       (pixel_valid),
    .pixel_value       (pixel_value),
    .pixel_line        (pixel_line),
    .pixel_position    (pixel_position),
    .reference_request (reference_request),
    .reference_bank    (reference_bank),
    .reference_address (reference_address),
    .reference_valid   (reference_valid),
    .reference_data    (reference_data),
    .shift_valid       (shift_valid),
    .shift_value       (shift_value),
    .shift_line        (shift_line),
    .shift_segment     (shift_segment),
    .busy              (estimator_busy)
  );

  compound_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .angle_start       (angle_start),
    .angle_first       (angle_first),
    .angle_last        (angle_last),
    .shift_valid       (shift_valid),
    .shift_value       (shift_value),
    .shift_line        (shift_line),
    .shift_segment     (shift_segment),
    .buffer_read_word  (buffer_read_word),
    .buffer_read_data  (buffer_read_data),
    .buffer_release    (buffer_release),
    .reference_request (reference_request),
    .reference_bank    (reference_bank),
    .reference_address (reference_address),
    .reference_valid   (reference_valid),
    .reference_data    (reference_data),
    .drain_request     (drain_request),
    .drain_bank        (drain_bank),
    .drain_address     (drain_address),
    .drain_grant       (drain_grant),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .angle_written     (angle_written),
    .frame_closed      (frame_closed),
    .sum_busy          (sum_busy),
    .buffer_empty      (buffer_empty),
    .estimator_busy    (estimator_busy),
    .pipeline_empty    (pipeline_empty),
    .bist_enable       (bist_enable),
    .bist_address      (bist_address),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_background   (bist_background),
    .bist_compare      (bist_compare),
    .bist_fail         (bist_fail)
  );

  frame_output u_frame_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .frame_closed     (frame_closed),
    .drain_request    (drain_request),
    .drain_bank       (drain_bank),
    .drain_address    (drain_address),
    .drain_grant      (drain_grant),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_last       (frame_last),
    .frame_ready      (frame_ready),
    .drain_lines_read (drain_lines_read),
    .drain_idle       (drain_idle),
    .frame_sent       (frame_sent)
  );

endmodule
