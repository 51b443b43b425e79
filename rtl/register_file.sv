// Register file

module register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             host_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      host_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             host_write,
  input  logic [31:0]      host_write_data,
  output logic             host_acknowledge,
  output logic [31:0]      host_read_data,
  output logic [2:0]       scale_shift,
  input  logic [3:0]       angle_select,
  input  logic             angle_load,
  output logic [23:0]      angle_t0,
  output logic [23:0]      angle_tl,
  output logic [23:0]      angle_tp,
  output logic             seed_write_request,
  output logic [5:0]       seed_write_address,
  output logic [63:0]      seed_write_data,
  input  logic             seed_write_done,
  output logic             mbist_start_request,
  input  logic             event_overrun,
  input  logic             event_capture_error,
  input  logic             event_frame_discarded,
  input  logic             event_mbist_refused,
  input  logic             event_mbist_done,
  input  logic             event_frame_sent,
  input  logic             state_angle_busy,
  input  logic             state_mbist_busy,
  input  logic             state_frame_open,
  input  logic             state_drain_pending,
  input  logic [15:0]      angle_cycles,
  input  logic [15:0]      mbist_cycles,
  input  logic [18:0]      mbist_failed,
  input  logic             mbist_passed,
  input  logic [18:0][8:0] mbist_fail_address,
  output logic             irq_core
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
  localparam int MBIST_MEMORIES = 19;

  logic              request_seen;
  logic              seed_request_held;
  logic              entry_copied;
  logic [3:0]        host_entry;
  logic              table_wait;
  logic              access;
  logic              write_access;
  logic              read_access;
  logic [9:0]        word;
  logic              id_selected;
  logic              control_selected;
  logic              status_selected;
  logic              irq_enable_selected;
  logic              state_selected;
  logic              angle_cycles_selected;
  logic              mbist_control_selected;
  logic              mbist_result_selected;
  logic              mbist_cycles_selected;
  logic              fail_selected;
  logic [4:0]        fail_index;
  logic              angle_selected;
  logic [3:0]        angle_entry;
  logic [1:0]        angle_term;
  logic              seed_low_selected;
  logic              seed_high_selected;
  logic [5:0]        status;
  logic [5:0]        status_events;
  logic [5:0]        status_clear;
  logic [5:0]        irq_enable;
  logic [31:0]       seed_low;
  logic [31:0]       seed_high;
  logic [2:0][15:0][23:0] angle_table;
  logic [3:0]        table_index;
  logic [23:0]       table_term;
  logic [31:0]       read_value;

  // Synchronize the request
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request),
    .q     (request_seen)
  );

  // Copy the host's table entry into core flops when the request is first
  // seen, so that the fabric's held address never reaches the sequencer
  // through the shared read multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_copied <= 1'b0;
      host_entry   <= '0;
    end else begin
      entry_copied <= request_seen;
      if (request_seen && !entry_copied) begin
        host_entry <= host_address[7:4];
      end
    end
  end

  // Perform each request once, while no seed write is waiting. An angle table
  // read waits for the copy, and while the sequencer loads an entry, because
  // both share the table's one read multiplexer and the event cannot wait.
  assign table_wait = angle_selected && !host_write && (angle_load || !entry_copied);
  assign access = request_seen && !host_acknowledge && !seed_write_request && !table_wait;
  assign write_access = access && host_write;
  assign read_access = access && !host_write;

  // Decode the address
  assign word = host_address[11:2];
  assign id_selected = word == 10'd0;
  assign control_selected = word == 10'd1;
  assign status_selected = word == 10'd2;
  assign irq_enable_selected = word == 10'd3;
  assign state_selected = word == 10'd4;
  assign angle_cycles_selected = word == 10'd5;
  assign mbist_control_selected = word == 10'd6;
  assign mbist_result_selected = word == 10'd7;
  assign mbist_cycles_selected = word == 10'd8;
  assign fail_selected = word >= 10'd16 && word < 10'd16 + 10'(MBIST_MEMORIES);
  assign fail_index = 5'(word - 10'd16);
  assign angle_selected = host_address[11:8] == 4'h1 && host_address[3:2] != 2'd3;
  assign angle_entry = host_address[7:4];
  assign angle_term = host_address[3:2];
  assign seed_low_selected = host_address[11:9] == 3'b001 && !host_address[2];
  assign seed_high_selected = host_address[11:9] == 3'b001 && host_address[2];

  // Withhold the acknowledge of a SEED_HI write whose request fell while it
  // waited for the seed memory. A fabric reset dropped that request, and the
  // next one must be performed on its own, not answered by this write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_request_held <= 1'b0;
    end else if (write_access && seed_high_selected) begin
      seed_request_held <= 1'b1;
    end else if (!request_seen) begin
      seed_request_held <= 1'b0;
    end
  end

  // Acknowledge, after the seed memory write for SEED_HI
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_acknowledge <= 1'b0;
    end else if (access && !(host_write && seed_high_selected)) begin
      host_acknowledge <= 1'b1;
    end else if (seed_write_request && seed_write_done && seed_request_held && request_seen) begin
      host_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      host_acknowledge <= 1'b0;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (angle_selected) begin
      read_value[23:0] = table_term;
    end else if (fail_selected) begin
      read_value[31] = mbist_failed[fail_index];
      read_value[8:0] = mbist_fail_address[fail_index];
    end else if (id_selected) begin
      read_value = ID_VALUE;
    end else if (control_selected) begin
      read_value[2:0] = scale_shift;
    end else if (status_selected) begin
      read_value[5:0] = status;
    end else if (irq_enable_selected) begin
      read_value[5:0] = irq_enable;
    end else if (state_selected) begin
      read_value[3:0] = {state_drain_pending, state_frame_open, state_mbist_busy, state_angle_busy};
    end else if (angle_cycles_selected) begin
      read_value[15:0] = angle_cycles;
    end else if (mbist_result_selected) begin
      read_value[31] = mbist_passed;
      read_value[18:0] = mbist_failed;
    end else if (mbist_cycles_selected) begin
      read_value[15:0] = mbist_cycles;
    end
  end

  // Keep the read data through a core reset, because an access that was
  // acknowledged just before the reset is still sampled by the fabric side.
  always_ff @(posedge clk) begin
    if (read_access) begin
      host_read_data <= read_value;
    end
  end

  // Write control and interrupt enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_shift <= '0;
      irq_enable  <= '0;
    end else if (write_access) begin
      if (control_selected) begin
        scale_shift <= host_write_data[2:0];
      end
      if (irq_enable_selected) begin
        irq_enable <= host_write_data[5:0];
      end
    end
  end

  // Set status on events, which win over a clear in the same cycle
  assign status_events = {
    event_frame_sent,
    event_mbist_done,
    event_mbist_refused,
    event_frame_discarded,
    event_capture_error,
    event_overrun
  };
  assign status_clear = write_access && status_selected ? host_write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status   <= '0;
      irq_core <= 1'b0;
    end else begin
      status   <= (status & ~status_clear) | status_events;
      irq_core <= |(status & irq_enable);
    end
  end

  // Pulse the MBIST start request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_request <= 1'b0;
    end else begin
      mbist_start_request <= write_access && mbist_control_selected && host_write_data[0];
    end
  end

  // Write the angle table, one clock gate per word
  for (genvar term = 0; term < 3; term++) begin : g_term
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic        word_write;
      logic        word_clk;
      logic [23:0] stored;

      assign word_write = write_access && angle_selected && angle_term == 2'(term) && angle_entry == 4'(entry);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= host_write_data[23:0];
        end
      end

      assign angle_table[term][entry] = stored;
    end
  end

  // Read the table for the sequencer's load, else for the host
  assign table_index = angle_load ? angle_select : host_entry;
  assign angle_t0 = angle_table[0][table_index];
  assign angle_tl = angle_table[1][table_index];
  assign angle_tp = angle_table[2][table_index];

  always_comb begin
    unique case (angle_term)
      2'd0:    table_term = angle_t0;
      2'd1:    table_term = angle_tl;
      default: table_term = angle_tp;
    endcase
  end

  // Stage the low half and hand the whole seed to the sequencer. The low half
  // goes out from its staging flops, which no write can change while a seed
  // write waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_low           <= '0;
      seed_high          <= '0;
      seed_write_request <= 1'b0;
      seed_write_address <= '0;
    end else begin
      if (write_access && seed_low_selected) begin
        seed_low <= host_write_data;
      end
      if (write_access && seed_high_selected) begin
        seed_write_request <= 1'b1;
        seed_write_address <= host_address[8:3];
        seed_high          <= host_write_data;
      end else if (seed_write_done) begin
        seed_write_request <= 1'b0;
      end
    end
  end

  assign seed_write_data = {seed_high, seed_low};

endmodule
