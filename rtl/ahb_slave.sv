// AHB-Lite slave

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        host_request,
  output logic [11:0] host_address,
  output logic        host_write,
  output logic [31:0] host_write_data,
  input  logic        host_acknowledge,
  input  logic [31:0] host_read_data
);

  logic ready;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT_HANDSHAKE,
    STATE_WAIT_ACKNOWLEDGE,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_running_async;
  logic        core_running;
  logic        core_in_reset;
  logic        acknowledge_seen;
  logic        handshake_free;
  logic        transfer_valid;
  logic        transfer_legal;
  logic        issue;
  logic        complete;
  logic        abort;
  logic [11:0] access_address;
  logic        access_write;

  // Stretch a core reset to at least two fabric cycles with the asynchronous
  // set, then sample it like any other core signal, because its assertion is
  // asynchronous and feeds several flops below.
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_running_async)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running_async),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // Assume the acknowledge high after a fabric reset until it is seen low
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_acknowledge),
    .q     (acknowledge_seen)
  );

  // Decode the address phase
  assign transfer_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_legal = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  assign handshake_free = !host_request && !acknowledge_seen && !core_in_reset;
  assign issue = state == STATE_WAIT_HANDSHAKE && handshake_free;
  assign complete = state == STATE_WAIT_ACKNOWLEDGE && acknowledge_seen && !core_in_reset;
  assign abort = state == STATE_WAIT_ACKNOWLEDGE && core_in_reset;

  // Select the next state
  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE,
      STATE_ERROR_SECOND: begin
        if (!transfer_valid) begin
          state_next = STATE_IDLE;
        end else if (!transfer_legal || core_in_reset) begin
          state_next = STATE_ERROR_FIRST;
        end else begin
          state_next = STATE_WAIT_HANDSHAKE;
        end
      end
      STATE_WAIT_HANDSHAKE: begin
        if (core_in_reset) begin
          state_next = STATE_ERROR_FIRST;
        end else if (handshake_free) begin
          state_next = STATE_WAIT_ACKNOWLEDGE;
        end
      end
      STATE_WAIT_ACKNOWLEDGE: begin
        if (abort) begin
          state_next = STATE_ERROR_FIRST;
        end else if (complete) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Stall the bus between the reset pin's release and the slave's own
  // synchronized release, so that no transfer is taken while the slave is
  // still in reset. While the pin is low the slave shows ready, as AHB-Lite
  // asks of a slave in reset.
  assign ahb_hreadyout = ready & (rst_n | ~rst_pin_n);

  // Register the state and the bus responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      ready         <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ready         <= state_next == STATE_IDLE || state_next == STATE_ERROR_SECOND;
      ahb_hresp     <= state_next == STATE_ERROR_FIRST || state_next == STATE_ERROR_SECOND;
    end
  end

  // Hold the address phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= '0;
      access_write   <= 1'b0;
    end else if ((state == STATE_IDLE || state == STATE_ERROR_SECOND) && transfer_valid) begin
      access_address <= ahb_haddr[11:0];
      access_write   <= ahb_hwrite;
    end
  end

  // Raise the request and drop it on the acknowledge or a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
    end else if (issue) begin
      host_request <= 1'b1;
    end else if (complete || abort) begin
      host_request <= 1'b0;
    end
  end

  // Load these flops only when a new request may be raised. They have no
  // reset, so a fabric reset cannot change a request that the core has seen.
  always_ff @(posedge clk) begin
    if (issue) begin
      host_address    <= access_address;
      host_write      <= access_write;
      host_write_data <= ahb_hwdata;
    end
  end

  // Capture the read data after the synchronized acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (complete && !host_write) begin
      ahb_hrdata <= host_read_data;
    end
  end

endmodule
