// Channel group partition

module channel_group #(
  parameter int DELAY_GENERATORS = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic [127:0] rx_data,
  input  logic [1:0]   group_index,
  input  logic         cap_start,
  output logic         cap_done,
  output logic         cap_error,
  input  logic         beam_pixel,
  input  logic         beam_line_start,
  input  logic [23:0]  beam_tx_delay,
  input  logic         beam_seed_valid,
  input  logic [6:0]   beam_seed_index,
  input  logic [31:0]  beam_seed_data,
  output logic         sum_valid,
  output logic [19:0]  sum_data,
  input  logic         bist_enable,
  input  logic [8:0]   bist_address,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_background,
  input  logic         bist_compare,
  output logic [3:0]   bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int CHANNELS_PER_GENERATOR = 16 / DELAY_GENERATORS;

  logic rst_n_q;
  logic rst_int_n;

  logic [1:0]  group_index_q;
  logic        pixel_q;
  logic        line_start_q;
  logic [23:0] tx_delay_q;
  logic        seed_valid_q;
  logic [6:0]  seed_index_q;
  logic [31:0] seed_data_q;
  logic        bist_enable_q;
  logic [8:0]  bist_address_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic        bist_access_q;
  logic        bist_background_q;
  logic        bist_compare_q;

  logic              write_low;
  logic              write_high;
  logic [8:0]        write_address;
  logic [127:0]      first_data;
  logic [127:0]      second_data;
  logic [15:0][63:0] seed;
  logic [15:0][31:0] delay;
  logic [15:0][6:0]  aperture;
  logic [15:0]       channel_step;
  logic [3:0]        slot;
  logic              load;
  logic [3:0]        read_request;
  logic [3:0][8:0]   read_address;
  logic [3:0]        lane_valid;
  logic [3:0]        lane_select;
  logic [3:0]        memory_write;

  logic [3:0]        mem_enable;
  logic [3:0]        mem_write_enable;
  logic [3:0]        mem_read_enable;
  logic [3:0]        read_issued;
  logic [3:0][8:0]   mem_address;
  logic [3:0][63:0]  mem_read_data;
  logic [3:0][63:0]  read_word;
  logic [3:0]        capture_enable;
  logic [3:0]        capture_clk;
  logic [63:0]       bist_data;

  logic [10:0]       latency_pipe;

  // Register the synchronous reset once. Scan drives the resets from the
  // pin, so the register is bypassed in test mode.
  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  assign rst_int_n = test_mode ? rst_n : rst_n_q;

  // Register the boundary inputs
  always_ff @(posedge clk_core or negedge rst_int_n) begin
    if (!rst_int_n) begin
      group_index_q     <= '0;
      pixel_q           <= 1'b0;
      line_start_q      <= 1'b0;
      tx_delay_q        <= '0;
      seed_valid_q      <= 1'b0;
      seed_index_q      <= '0;
      seed_data_q       <= '0;
      bist_enable_q     <= 1'b0;
      bist_address_q    <= '0;
      bist_write_q      <= 1'b0;
      bist_read_q       <= 1'b0;
      bist_access_q     <= 1'b0;
      bist_background_q <= 1'b0;
      bist_compare_q    <= 1'b0;
    end else begin
      group_index_q     <= group_index;
      pixel_q           <= beam_pixel;
      line_start_q      <= beam_line_start;
      tx_delay_q        <= beam_tx_delay;
      seed_valid_q      <= beam_seed_valid;
      seed_index_q      <= beam_seed_index;
      seed_data_q       <= beam_seed_data;
      bist_enable_q     <= bist_enable;
      bist_address_q    <= bist_address;
      bist_write_q      <= bist_write;
      bist_read_q       <= bist_read;
      // Give the BIST memory enable its own flop, so no gate drives the macro pin
      bist_access_q     <= bist_read | bist_write;
      bist_background_q <= bist_background;
      bist_compare_q    <= bist_compare;
    end
  end

  // Capture the receive stream
  capture_unit u_capture (
    .clk           (clk_core),
    .rst_n         (rst_int_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_data       (rx_data),
    .cap_start     (cap_start),
    .cap_done      (cap_done),
    .cap_error     (cap_error),
    .write_low     (write_low),
    .write_high    (write_high),
    .write_address (write_address),
    .first_data    (first_data),
    .second_data   (second_data)
  );

  // Buffer the next line's seeds
  seed_buffer u_seed_buffer (
    .clk         (clk_core),
    .rst_n       (rst_int_n),
    .scan_en     (scan_en),
    .group_index (group_index_q),
    .seed_valid  (seed_valid_q),
    .seed_index  (seed_index_q),
    .seed_data   (seed_data_q),
    .seed        (seed)
  );

  // Step each channel right after its own read, in slot cycle c mod 4
  for (genvar c = 0; c < 16; c++) begin : gen_step
    assign channel_step[c] = slot[c % 4];
  end

  // Step the receive delays, one generator per channel or per channel pair
  for (genvar g = 0; g < DELAY_GENERATORS; g++) begin : gen_generator
    delay_generator #(
      .CHANNELS (CHANNELS_PER_GENERATOR)
    ) u_generator (
      .clk      (clk_core),
      .rst_n    (rst_int_n),
      .scan_en  (scan_en),
      .load     (load),
      .step     (channel_step[g * CHANNELS_PER_GENERATOR +: CHANNELS_PER_GENERATOR]),
      .seed     (seed[g * CHANNELS_PER_GENERATOR +: CHANNELS_PER_GENERATOR]),
      .delay    (delay[g * CHANNELS_PER_GENERATOR +: CHANNELS_PER_GENERATOR]),
      .aperture (aperture[g * CHANNELS_PER_GENERATOR +: CHANNELS_PER_GENERATOR])
    );
  end

  // Schedule the reads of each pixel slot
  read_scheduler u_read_scheduler (
    .clk          (clk_core),
    .rst_n        (rst_int_n),
    .pixel        (pixel_q),
    .line_start   (line_start_q),
    .tx_delay     (tx_delay_q),
    .delay        (delay),
    .aperture     (aperture),
    .slot         (slot),
    .load         (load),
    .read_request (read_request),
    .read_address (read_address),
    .lane_valid   (lane_valid),
    .lane_select  (lane_select)
  );

  // Choose capture write or beamforming read ahead of the memory flops. The
  // macro pins are driven by these flops alone, because the read access
  // leaves no room for logic in front of the macro.
  assign memory_write = {write_high, write_high, write_low, write_low};

  // Give each macro its own port flops, and the capture its own read flops
  // The flops are kept, each macro's in a block of its own, because register
  // merging would join equal copies and hang one macro net on another macro
  // or on the capture logic.
  for (genvar m = 0; m < 4; m++) begin : gen_port
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_int_n) begin
      if (!rst_int_n) begin
        mem_enable[m]       <= 1'b0;
        mem_write_enable[m] <= 1'b0;
        mem_read_enable[m]  <= 1'b0;
        mem_address[m]      <= '0;
      end else begin
        mem_enable[m]       <= memory_write[m] | read_request[m];
        mem_write_enable[m] <= memory_write[m];
        mem_read_enable[m]  <= read_request[m] & ~memory_write[m];
        mem_address[m]      <= memory_write[m] ? write_address : read_address[m];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk_core or negedge rst_int_n) begin
    if (!rst_int_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_request & ~memory_write;
    end
  end

  // Open the capture in the cycle after each read
  always_ff @(posedge clk_core or negedge rst_int_n) begin
    if (!rst_int_n) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= read_issued | {4{bist_read_q}};
    end
  end

  // Connect the channel memories. M0 and M1 take the first beat, M2 and M3
  // the second, so one write-data register serves both pairs.
  assign bist_data = {64{bist_background_q}};

  sram_512x64 u_mem0 (
    .clk       (clk_core),
    .men       (mem_enable[0]),
    .wen       (mem_write_enable[0]),
    .ren       (mem_read_enable[0]),
    .addr      (mem_address[0]),
    .din       (first_data[63:0]),
    .dout      (mem_read_data[0]),
    .bist_en   (bist_enable_q),
    .bist_men  (bist_access_q),
    .bist_wen  (bist_write_q),
    .bist_ren  (bist_read_q),
    .bist_addr (bist_address_q),
    .bist_din  (bist_data)
  );

  sram_512x64 u_mem1 (
    .clk       (clk_core),
    .men       (mem_enable[1]),
    .wen       (mem_write_enable[1]),
    .ren       (mem_read_enable[1]),
    .addr      (mem_address[1]),
    .din       (first_data[127:64]),
    .dout      (mem_read_data[1]),
    .bist_en   (bist_enable_q),
    .bist_men  (bist_access_q),
    .bist_wen  (bist_write_q),
    .bist_ren  (bist_read_q),
    .bist_addr (bist_address_q),
    .bist_din  (bist_data)
  );

  sram_512x64 u_mem2 (
    .clk       (clk_core),
    .men       (mem_enable[2]),
    .wen       (mem_write_enable[2]),
    .ren       (mem_read_enable[2]),
    .addr      (mem_address[2]),
    .din       (second_data[63:0]),
    .dout      (mem_read_data[2]),
    .bist_en   (bist_enable_q),
    .bist_men  (bist_access_q),
    .bist_wen  (bist_write_q),
    .bist_ren  (bist_read_q),
    .bist_addr (bist_address_q),
    .bist_din  (bist_data)
  );

  sram_512x64 u_mem3 (
    .clk       (clk_core),
    .men       (mem_enable[3]),
    .wen       (mem_write_enable[3]),
    .ren       (mem_read_enable[3]),
    .addr      (mem_address[3]),
    .din       (second_data[127:64]),
    .dout      (mem_read_data[3]),
    .bist_en   (bist_enable_q),
    .bist_men  (bist_access_q),
    .bist_wen  (bist_write_q),
    .bist_ren  (bist_read_q),
    .bist_addr (bist_address_q),
    .bist_din  (bist_data)
  );

  // Capture read data straight from the macro, clocked only after a read
  for (genvar m = 0; m < 4; m++) begin : gen_capture
    logic [63:0] captured;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (capture_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[m])
    );

    always_ff @(posedge capture_clk[m] or negedge rst_int_n) begin
      if (!rst_int_n) begin
        captured <= '0;
      end else begin
        captured <= mem_read_data[m];
      end
    end

    assign read_word[m] = captured;
  end

  // Sum the partial pixel
  channel_sum u_channel_sum (
    .clk         (clk_core),
    .rst_n       (rst_int_n),
    .read_word   (read_word),
    .lane_valid  (lane_valid),
    .lane_select (lane_select),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data)
  );

  // Compare MBIST reads
  bist_compare u_bist_compare (
    .clk        (clk_core),
    .rst_n      (rst_int_n),
    .read_word  (read_word),
    .background (bist_background_q),
    .compare    (bist_compare_q),
    .fail       (bist_fail)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Check the port-to-port latency of every pixel, once reset has been
  // seen, because with a random start the partition runs for a cycle before
  // its registered reset acts
  logic latency_armed = 1'b0;

  always_ff @(posedge clk_core or negedge rst_int_n) begin
    if (!rst_int_n) begin
      latency_pipe  <= '0;
      latency_armed <= 1'b1;
    end else begin
      latency_pipe <= {latency_pipe[9:0], beam_pixel};
      if (latency_armed) begin
        assert (sum_valid == latency_pipe[10]);
      end
    end
  end

endmodule
