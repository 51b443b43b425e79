// Partial pixel sum

module channel_sum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][63:0] read_word,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_select,
  output logic             sum_valid,
  output logic [19:0]      sum_data
);

  logic [3:0][15:0] sample;
  logic [16:0]      pair_low;
  logic [16:0]      pair_high;
  logic [17:0]      quad;
  logic [19:0]      total;
  logic [3:0]       pair_lane;
  logic [3:0]       quad_lane;
  logic [19:0]      accumulated;

  // Pick each memory's lane, zero where no read was made
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sample[m] = '0;
      for (int k = 0; k < 4; k++) begin
        sample[m] = sample[m] | ({16{lane_select[k] & lane_valid[m]}} & 16'(read_word[m] >> (16 * k)));
      end
    end
  end

  // Add the four memories in two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low  <= '0;
      pair_high <= '0;
      pair_lane <= '0;
      quad      <= '0;
      quad_lane <= '0;
    end else begin
      pair_low  <= {sample[0][15], sample[0]} + {sample[1][15], sample[1]};
      pair_high <= {sample[2][15], sample[2]} + {sample[3][15], sample[3]};
      pair_lane <= lane_select;
      quad      <= {pair_low[16], pair_low} + {pair_high[16], pair_high};
      quad_lane <= pair_lane;
    end
  end

  // Accumulate the four slot cycles
  assign total = accumulated + {{2{quad[17]}}, quad};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= '0;
      sum_valid   <= 1'b0;
      sum_data    <= '0;
    end else begin
      sum_valid <= quad_lane[3];
      if (quad_lane[0]) begin
        accumulated <= {{2{quad[17]}}, quad};
      end else if (quad_lane[1] || quad_lane[2]) begin
        accumulated <= total;
      end
      if (quad_lane[3]) begin
        sum_data <= total;
      end
    end
  end

endmodule
