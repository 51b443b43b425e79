// Angle sequencer and seed reader

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tx_valid,
  input  logic [3:0]  tx_angle,
  input  logic        tx_first,
  input  logic        tx_last,
  input  logic [3:0]  rx_valid,
  input  logic [3:0]  rx_first,

  output logic        cap_start,
  input  logic [3:0]  cap_done,
  input  logic [3:0]  cap_error,
  output logic        beam_pixel,
  output logic        beam_line_start,
  output logic [23:0] beam_tx_delay,
  output logic        beam_seed_valid,
  output logic [6:0]  beam_seed_index,
  output logic [31:0] beam_seed_data,

  output logic        angle_start,
  output logic        angle_first,
  output logic        angle_last,
  input  logic        angle_written,
  input  logic [5:0]  drain_lines_read,
  input  logic        pipeline_empty,
  input  logic        drain_idle,
  input  logic        frame_sent,

  output logic [3:0]  angle_select,
  input  logic [23:0] angle_t0,
  input  logic [23:0] angle_tl,
  input  logic [23:0] angle_tp,
  input  logic        seed_write_request,
  input  logic [5:0]  seed_write_address,
  input  logic [63:0] seed_write_data,
  output logic        seed_write_done,
  input  logic        mbist_start_request,
  output logic        event_overrun,
  output logic        event_capture_error,
  output logic        event_frame_discarded,
  output logic        event_mbist_refused,
  output logic        state_angle_busy,
  output logic        state_mbist_busy,
  output logic        state_frame_open,
  output logic        state_drain_pending,
  output logic [15:0] angle_cycles,

  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        seed_bist_enable,
  input  logic [5:0]  seed_bist_address,
  input  logic        seed_bist_write,
  input  logic        seed_bist_read,
  input  logic [63:0] seed_bist_data,
  output logic [63:0] seed_read_data
);

  // Partition reset release: one broadcast stage and the partition's input register
  localparam int RESET_DEPTH = 2;
  localparam logic [2:0] RESET_HOLD = 3'(RESET_DEPTH + 2);

  // Receive window at the ports, in cycles after acceptance of the registered event
  localparam logic [10:0] WINDOW_FIRST = 11'd2;
  localparam logic [10:0] WINDOW_LAST = 11'd1539;

  // Cycles from the last pixel's launch input until its partial sums are back
  localparam logic [10:0] TAIL_LAST = 11'd11;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    FORM,
    TAIL
  } state_t;

  state_t      state;
  logic        tx_valid_q;
  logic [3:0]  tx_angle_q;
  logic        tx_first_q;
  logic        tx_last_q;
  logic [3:0]  rx_valid_q;
  logic [3:0]  rx_first_q;
  logic        cap_done_q;
  logic        cap_error_q;
  logic [2:0]  hold_count;
  logic        partitions_ready;
  logic        angle_busy;
  logic        accept_event;
  logic        mbist_running;
  logic        mbist_grant;
  logic        frame_open;
  logic [1:0]  drain_count;
  logic [10:0] phase_count;
  logic        skew_error;
  logic [3:0]  rx_marked;
  logic        in_window;
  logic [1:0]  slot;
  logic [6:0]  pixel;
  logic [4:0]  line;
  logic        line_wait;
  logic        issue;
  logic        last_pixel;
  logic [23:0] line_delay;
  logic [23:0] pixel_delay;
  logic [23:0] line_step;
  logic [23:0] pixel_step;
  logic [23:0] next_line_delay;
  logic        step_clk;
  logic        delay_clk;
  logic        counting;
  logic [15:0] cycle_count;

  // Register transmit events and receive flags at the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_q  <= 1'b0;
      tx_angle_q  <= '0;
      tx_first_q  <= 1'b0;
      tx_last_q   <= 1'b0;
      rx_valid_q  <= '0;
      rx_first_q  <= '0;
      cap_done_q  <= 1'b0;
      cap_error_q <= 1'b0;
    end else begin
      tx_valid_q  <= tx_valid;
      tx_angle_q  <= tx_angle;
      tx_first_q  <= tx_first;
      tx_last_q   <= tx_last;
      rx_valid_q  <= rx_valid;
      rx_first_q  <= rx_first;
      cap_done_q  <= |cap_done;
      cap_error_q <= |(cap_error & cap_done);
    end
  end

  assign angle_select = tx_angle_q;

  // Count out the partitions' reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (hold_count != RESET_HOLD) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  assign partitions_ready = hold_count == RESET_HOLD;

  // Arbitrate, transmit event first
  assign angle_busy = state != IDLE;
  assign accept_event = tx_valid_q && !angle_busy && !mbist_running && partitions_ready;
  assign mbist_grant = mbist_start_request && !accept_event && !angle_busy && !mbist_running
                       && pipeline_empty && drain_idle && drain_count == 2'd0;
  assign cap_start = accept_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_overrun         <= 1'b0;
      event_frame_discarded <= 1'b0;
      event_mbist_refused   <= 1'b0;
      mbist_start           <= 1'b0;
    end else begin
      event_overrun         <= tx_valid_q && !accept_event;
      event_frame_discarded <= accept_event && tx_first_q && frame_open;
      event_mbist_refused   <= mbist_start_request && !mbist_grant;
      mbist_start           <= mbist_grant;
    end
  end

  // Track MBIST from grant to done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_running <= 1'b0;
    end else if (mbist_grant) begin
      mbist_running <= 1'b1;
    end else if (mbist_done) begin
      mbist_running <= 1'b0;
    end
  end

  // Open and close frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open  <= 1'b0;
      angle_first <= 1'b0;
      angle_last  <= 1'b0;
    end else if (accept_event) begin
      frame_open  <= !tx_last_q;
      angle_first <= tx_first_q || !frame_open;
      angle_last  <= tx_last_q;
    end else if (mbist_grant) begin
      frame_open  <= 1'b0;
    end
  end

  // Count closed frames not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (accept_event && tx_last_q && !frame_sent) begin
      drain_count <= drain_count + 2'd1;
    end else if (frame_sent && !(accept_event && tx_last_q) && drain_count != 2'd0) begin
      drain_count <= drain_count - 2'd1;
    end
  end

  assign state_angle_busy = angle_busy;
  assign state_mbist_busy = mbist_running || mbist_busy;
  assign state_frame_open = frame_open;
  assign state_drain_pending = drain_count != 2'd0;

  // Compare stream alignment inside the capture window
  assign rx_marked = rx_valid_q & rx_first_q;
  assign in_window = state == CAPTURE && phase_count >= WINDOW_FIRST && phase_count <= WINDOW_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_error <= 1'b0;
    end else if (accept_event) begin
      skew_error <= 1'b0;
    end else if (in_window && rx_marked != 4'b0000 && rx_marked != 4'b1111) begin
      skew_error <= 1'b1;
    end
  end

  // Step pixels one slot of four cycles apart
  assign line_wait = angle_first && drain_lines_read <= {1'b0, line};
  assign issue = state == FORM && slot == 2'd0 && !(pixel == 7'd0 && line_wait);
  assign last_pixel = pixel == 7'd127 && line == 5'd31;

  assign beam_pixel = issue;
  assign beam_line_start = issue && pixel == 7'd0;
  assign beam_tx_delay = pixel_delay;

  // Run capture, forming and the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      phase_count         <= '0;
      slot                <= '0;
      pixel               <= '0;
      line                <= '0;
      angle_start         <= 1'b0;
      event_capture_error <= 1'b0;
    end else begin
      angle_start         <= 1'b0;
      event_capture_error <= 1'b0;
      case (state)
        IDLE: begin
          if (accept_event) begin
            state       <= CAPTURE;
            phase_count <= 11'd1;
          end
        end
        CAPTURE: begin
          phase_count <= phase_count + 11'd1;
          if (cap_done_q) begin
            state               <= FORM;
            slot                <= '0;
            pixel               <= '0;
            line                <= '0;
            angle_start         <= 1'b1;
            event_capture_error <= skew_error || cap_error_q;
          end
        end
        FORM: begin
          if (issue || slot != 2'd0) begin
            slot <= slot + 2'd1;
          end
          if (issue) begin
            pixel <= pixel + 7'd1;
            if (pixel == 7'd127) begin
              line <= line + 5'd1;
            end
            if (last_pixel) begin
              state       <= TAIL;
              phase_count <= '0;
            end
          end
        end
        TAIL: begin
          phase_count <= phase_count + 11'd1;
          if (phase_count == TAIL_LAST) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the angle's transmit-delay terms
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (accept_event),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_step  <= '0;
      pixel_step <= '0;
    end else begin
      line_step  <= angle_tl;
      pixel_step <= angle_tp;
    end
  end

  // Advance the transmit delay, T0 + l * TL + p * TP
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (accept_event || issue),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  assign next_line_delay = line_delay + line_step;

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_delay  <= '0;
      pixel_delay <= '0;
    end else if (accept_event) begin
      line_delay  <= angle_t0;
      pixel_delay <= angle_t0;
    end else if (pixel == 7'd127) begin
      line_delay  <= next_line_delay;
      pixel_delay <= next_line_delay;
    end else begin
      pixel_delay <= pixel_delay + pixel_step;
    end
  end

  // Count the angle's cycles from capture end to its last compound write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      cycle_count  <= '0;
      angle_cycles <= '0;
    end else if (state == CAPTURE && cap_done_q) begin
      counting     <= 1'b1;
      cycle_count  <= '0;
    end else if (counting) begin
      if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (angle_written) begin
        counting     <= 1'b0;
        angle_cycles <= (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;
      end
    end
  end

  // Seed reader
  logic        seed_loading;
  logic        seed_phase;
  logic [4:0]  seed_line;
  logic [5:0]  seed_channel;
  logic [5:0]  seed_read_channel;
  logic [5:0]  beat_channel;
  logic [5:0]  line_twice;
  logic [5:0]  seed_offset;
  logic        read_issue;
  logic        write_issue;
  logic        seed_men;
  logic        seed_wen;
  logic        seed_ren;
  logic        read_issued;
  logic        write_issued;
  logic [5:0]  seed_addr;
  logic [63:0] seed_din;
  logic [63:0] seed_dout;
  logic        read_pending;
  logic        bist_read_pending;
  logic        beat_low;
  logic        beat_high;
  logic        din_clk;
  logic        capture_clk;

  // Load line 0 during capture and line l + 1 after line l starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_loading <= 1'b0;
      seed_phase   <= 1'b0;
      seed_line    <= '0;
      seed_channel <= '0;
    end else if (accept_event) begin
      seed_loading <= 1'b1;
      seed_phase   <= 1'b0;
      seed_line    <= '0;
      seed_channel <= '0;
    end else if (beam_line_start && line != 5'd31) begin
      seed_loading <= 1'b1;
      seed_phase   <= 1'b0;
      seed_line    <= line + 5'd1;
      seed_channel <= '0;
    end else if (seed_loading) begin
      seed_phase <= !seed_phase;
      if (read_issue) begin
        seed_channel <= seed_channel + 6'd1;
        if (seed_channel == 6'd63) begin
          seed_loading <= 1'b0;
        end
      end
    end
  end

  // Map line and channel to the lateral offset
  assign line_twice = {seed_line, 1'b0};
  assign seed_offset = (seed_channel <= line_twice) ? line_twice - seed_channel
                                                    : seed_channel - line_twice - 6'd1;

  // Reads take every other cycle, firmware writes fill the rest
  assign read_issue = seed_loading && !seed_phase;
  assign write_issue = seed_write_request && !read_issue && !write_issued && !seed_write_done;

  // Drive the seed memory straight from flops
  // These flops feed the macro pins alone. They are kept, because register
  // merging would join them with the equal copies below that feed the logic.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_men  <= 1'b0;
      seed_wen  <= 1'b0;
      seed_ren  <= 1'b0;
      seed_addr <= '0;
    end else begin
      seed_men  <= read_issue || write_issue;
      seed_wen  <= write_issue;
      seed_ren  <= read_issue;
      seed_addr <= read_issue ? seed_offset : seed_write_address;
    end
  end

  // Track the issued accesses for the logic
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      write_issued <= 1'b0;
    end else begin
      read_issued  <= read_issue;
      write_issued <= write_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_read_channel <= '0;
      seed_write_done   <= 1'b0;
    end else begin
      seed_write_done <= write_issued;
      if (read_issue) begin
        seed_read_channel <= seed_channel;
      end
    end
  end

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (seed_write_request),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_din <= '0;
    end else begin
      seed_din <= seed_write_data;
    end
  end

  sram_64x64 u_seed_mem (
    .clk       (clk),
    .men       (seed_men),
    .wen       (seed_wen),
    .ren       (seed_ren),
    .addr      (seed_addr),
    .din       (seed_din),
    .dout      (seed_dout),
    .bist_en   (seed_bist_enable),
    .bist_men  (seed_bist_read || seed_bist_write),
    .bist_wen  (seed_bist_write),
    .bist_ren  (seed_bist_read),
    .bist_addr (seed_bist_address),
    .bist_din  (seed_bist_data)
  );

  // Capture read data in the cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      bist_read_pending <= 1'b0;
      beat_low          <= 1'b0;
      beat_high         <= 1'b0;
      beat_channel      <= '0;
    end else begin
      read_pending      <= read_issued;
      bist_read_pending <= seed_bist_read;
      beat_low          <= read_pending;
      beat_high         <= beat_low;
      if (read_pending) begin
        beat_channel <= seed_read_channel;
      end
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending || bist_read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_read_data <= '0;
    end else begin
      seed_read_data <= seed_dout;
    end
  end

  // Send the low half, then the high half
  assign beam_seed_valid = beat_low || beat_high;
  assign beam_seed_index = {beat_channel, beat_high};
  assign beam_seed_data = beat_high ? seed_read_data[63:32] : seed_read_data[31:0];

endmodule
