// Frame drain and stream output

module frame_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_closed,
  output logic        drain_request,
  output logic        drain_bank,
  output logic [8:0]  drain_address,
  input  logic        drain_grant,
  input  logic        drain_valid,
  input  logic [63:0] drain_data,
  output logic        frame_valid,
  output logic [63:0] frame_data,
  output logic        frame_last,
  input  logic        frame_ready,
  output logic [5:0]  drain_lines_read,
  output logic        drain_idle,
  output logic        frame_sent
);

  // Five entries cover the read latency at one beat per cycle
  localparam int DEPTH = 5;

  // Drain read order and the frame waiting behind it
  logic        draining;
  logic        waiting;
  logic [9:0]  read_count;
  logic        read_final;

  assign read_final = drain_grant && read_count == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      waiting    <= 1'b0;
      read_count <= '0;
    end else begin
      if (drain_grant) begin
        read_count <= read_count + 10'd1;
      end
      if (read_final) begin
        draining <= waiting || frame_closed;
        waiting  <= 1'b0;
      end else if (frame_closed) begin
        draining <= 1'b1;
        waiting  <= draining;
      end
    end
  end

  assign drain_lines_read = waiting ? 6'd0 : (draining ? {1'b0, read_count[9:5]} : 6'd32);

  // Issue reads while the buffer has room for their data
  logic [2:0] in_flight;
  logic [2:0] stored;
  logic       pop;

  assign drain_request = draining && (4'(in_flight) + 4'(stored) < 4'(DEPTH));
  assign drain_bank    = read_count[5];
  assign drain_address = {read_count[9:6], read_count[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (drain_grant && !drain_valid) begin
      in_flight <= in_flight + 3'd1;
    end else if (!drain_grant && drain_valid) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // Buffer returned words in order
  logic [63:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [DEPTH-1:0] entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_valid && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [63:0] beat;

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= drain_data;
      end
    end

    assign entry[index] = beat;
  end

  assign pop = (stored != 3'd0) && (!frame_valid || frame_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (drain_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (drain_valid && !pop) begin
        stored <= stored + 3'd1;
      end else if (!drain_valid && pop) begin
        stored <= stored - 3'd1;
      end
    end
  end

  // Output register, held until the transfer
  logic [9:0]  beat_count;
  logic [63:0] head;
  logic        clk_output;

  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == 3'(index)) begin
        head = entry[index];
      end
    end
  end

  clock_gate u_gate_output (.clk(clk), .enable(pop), .test_enable(scan_en), .gated_clk(clk_output));

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= '0;
      frame_last <= 1'b0;
    end else begin
      frame_data <= head;
      frame_last <= (beat_count == 10'd1023);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      beat_count  <= '0;
      frame_sent  <= 1'b0;
    end else begin
      if (pop) begin
        frame_valid <= 1'b1;
        beat_count  <= beat_count + 10'd1;
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end
      frame_sent <= frame_valid && frame_ready && frame_last;
    end
  end

  assign drain_idle = !draining && !waiting && in_flight == 3'd0 && stored == 3'd0 && !frame_valid;

  // Check the drain bookkeeping
  // Check nothing until reset has been seen. With a random start the
  // design runs for a cycle before its reset acts, and the checks would
  // judge that state.
  logic checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (frame_closed) begin
        assert (!waiting)
          else $error("frame_output: a third frame closed while two wait to drain");
      end
      if (drain_valid) begin
        assert (stored < 3'(DEPTH))
          else $error("frame_output: buffer overflow");
      end
    end
  end

endmodule
