// Line buffer of 48 pixels

module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        angle_start,
  input  logic        write_valid,
  input  logic [15:0] write_value,
  input  logic [3:0]  read_word,
  output logic [63:0] read_data,
  input  logic        release_segment,
  output logic        empty
);

  logic [3:0]  write_word;
  logic [1:0]  write_lane;
  logic [15:0] pixel [48];
  logic [5:0]  fill;
  logic [47:0] entry_enable;
  logic [47:0] entry_clk;

  // Advance the write slot, wrapping at 48
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_lane <= '0;
    end else if (angle_start) begin
      write_word <= '0;
      write_lane <= '0;
    end else if (write_valid) begin
      write_lane <= write_lane + 2'd1;
      if (write_lane == 2'd3) begin
        write_word <= (write_word == 4'd11) ? 4'd0 : write_word + 4'd1;
      end
    end
  end

  // Store each pixel under its own clock gate
  for (genvar entry = 0; entry < 48; entry++) begin : g_entry
    assign entry_enable[entry] = write_valid && ({write_word, write_lane} == 6'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [15:0] stored;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_value;
      end
    end

    assign pixel[entry] = stored;
  end

  // Read four pixels of one word
  always_comb begin
    read_data = '0;
    for (int word = 0; word < 12; word++) begin
      if (read_word == 4'(word)) begin
        read_data = {pixel[4 * word + 3], pixel[4 * word + 2], pixel[4 * word + 1], pixel[4 * word]};
      end
    end
  end

  // Count pixels held until their segment is released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (write_valid && release_segment) begin
      fill <= fill - 6'd31;
    end else if (write_valid) begin
      fill <= fill + 6'd1;
    end else if (release_segment) begin
      fill <= fill - 6'd32;
    end
  end

  assign empty = (fill == 6'd0);

  // Never overwrite a pixel that is still held
  // Check nothing until reset has been seen. With a random start the
  // design runs for a cycle before its reset acts, and the checks would
  // judge that state.
  logic checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      if (write_valid) begin
        assert (fill < 6'd48 || release_segment)
          else $error("line_buffer: overflow, %0d pixels held", fill);
      end
      if (release_segment) begin
        assert (fill >= 6'd32)
          else $error("line_buffer: release of %0d pixels", fill);
      end
      if (angle_start) begin
        assert (fill == 6'd0)
          else $error("line_buffer: angle start with %0d pixels held", fill);
      end
    end
  end

endmodule
