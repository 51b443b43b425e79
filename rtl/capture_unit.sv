// Receive capture

module capture_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic [127:0] rx_data,
  input  logic         cap_start,
  output logic         cap_done,
  output logic         cap_error,
  output logic         write_low,
  output logic         write_high,
  output logic [8:0]   write_address,
  output logic [127:0] first_data,
  output logic [127:0] second_data
);

  localparam logic [10:0] DONE_COUNT = 11'd1538;

  logic         rx_valid_q;
  logic         rx_first_q;
  logic [127:0] rx_data_q;
  logic         cap_start_q;

  logic         timer_active;
  logic [10:0]  elapsed;
  logic         in_window;
  logic         searching;
  logic [1:0]   phase;
  logic [8:0]   word;
  logic         got_second;
  logic         error;

  logic         first_beat;
  logic         second_beat;
  logic         window;
  logic         hunting;
  logic [1:0]   current_phase;
  logic [8:0]   current_word;
  logic         load_data;
  logic         error_set;
  logic         first_clk;
  logic         second_clk;

  // Register the boundary inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q  <= 1'b0;
      rx_first_q  <= 1'b0;
      rx_data_q   <= '0;
      cap_start_q <= 1'b0;
    end else begin
      rx_valid_q  <= rx_valid;
      rx_first_q  <= rx_first;
      rx_data_q   <= rx_data;
      cap_start_q <= cap_start;
    end
  end

  assign first_beat  = rx_valid_q & rx_first_q;
  assign second_beat = rx_valid_q & ~rx_first_q;

  // Sample periods are counted from the start cycle until a first beat is
  // seen in the first three cycles. A first beat there restarts period 0, so
  // the zero written to word 0 of M0 and M1 beforehand is overwritten.
  assign window        = cap_start_q | in_window;
  assign hunting       = cap_start_q | searching;
  assign current_phase = (cap_start_q || (hunting && first_beat)) ? 2'd0 : phase;
  assign current_word  = cap_start_q ? 9'd0 : word;

  // Decide the writes and errors of this beat slot
  always_comb begin
    write_low  = 1'b0;
    write_high = 1'b0;
    load_data  = 1'b0;
    error_set  = 1'b0;
    if (window) begin
      case (current_phase)
        2'd0: begin
          write_low = 1'b1;
          load_data = 1'b1;
          error_set = ~first_beat & ~hunting;
        end
        2'd1: begin
          load_data = second_beat;
          error_set = first_beat;
        end
        default: begin
          write_high = 1'b1;
          load_data  = ~got_second;
          error_set  = hunting | (got_second ? rx_valid_q : ~second_beat);
        end
      endcase
    end
  end

  assign write_address = current_word;

  // Step the sample period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window  <= 1'b0;
      searching  <= 1'b0;
      phase      <= 2'd0;
      word       <= 9'd0;
      got_second <= 1'b0;
      error      <= 1'b0;
    end else begin
      if (window) begin
        searching  <= hunting & ~first_beat & (current_phase != 2'd2);
        got_second <= (current_phase == 2'd1) & second_beat;
        if (current_phase == 2'd2) begin
          phase     <= 2'd0;
          word      <= current_word + 9'd1;
          in_window <= (current_word != 9'd511);
        end else begin
          phase     <= current_phase + 2'd1;
          word      <= current_word;
          in_window <= 1'b1;
        end
      end
      if (cap_start_q) begin
        error <= error_set;
      end else if (error_set) begin
        error <= 1'b1;
      end
    end
  end

  // Hold each beat for its memory pair, or zero for a missing one
  // Each pair of memories has its own data flops, so that no flop drives
  // memory pins in both channels. The first pair loads only in phase 0,
  // which keeps a first beat, and the second pair only in phases 1 and 2,
  // which keep a second beat, so the data selects come from the input flops
  // and not from the phase logic.
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_data & (current_phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_data & (current_phase != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_data <= '0;
    end else begin
      first_data <= first_beat ? rx_data_q : '0;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_data <= '0;
    end else begin
      second_data <= second_beat ? rx_data_q : '0;
    end
  end

  // Count the fixed capture length, whatever the stream does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_active <= 1'b0;
      elapsed      <= 11'd0;
      cap_done     <= 1'b0;
      cap_error    <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (cap_start_q) begin
        timer_active <= 1'b1;
        elapsed      <= 11'd1;
      end else if (timer_active) begin
        elapsed <= elapsed + 11'd1;
        if (elapsed == DONE_COUNT) begin
          timer_active <= 1'b0;
          cap_done     <= 1'b1;
          cap_error    <= error;
        end
      end
    end
  end

endmodule
