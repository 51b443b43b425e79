// Receive-delay recurrence

module delay_generator #(
  parameter int CHANNELS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic [CHANNELS-1:0]       step,
  input  logic [CHANNELS-1:0][63:0] seed,
  output logic [CHANNELS-1:0][31:0] delay,
  output logic [CHANNELS-1:0][6:0]  aperture
);

  logic [CHANNELS-1:0][27:0] first;
  logic [CHANNELS-1:0][23:0] second;
  logic [CHANNELS-1:0][9:0]  third;

  logic [31:0] current_delay;
  logic [27:0] current_first;
  logic [23:0] current_second;
  logic [9:0]  current_third;
  logic [31:0] next_delay;
  logic [27:0] next_first;
  logic [23:0] next_second;
  logic        constant_clk;

  // Select the channel that steps in this cycle
  if (CHANNELS == 1) begin : gen_single
    assign current_delay  = delay[0];
    assign current_first  = first[0];
    assign current_second = second[0];
    assign current_third  = third[0];
  end else begin : gen_shared
    always_comb begin
      current_delay  = '0;
      current_first  = '0;
      current_second = '0;
      current_third  = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        current_delay  = current_delay | ({32{step[c]}} & delay[c]);
        current_first  = current_first | ({28{step[c]}} & first[c]);
        current_second = current_second | ({24{step[c]}} & second[c]);
        current_third  = current_third | ({10{step[c]}} & third[c]);
      end
    end
  end

  // Advance the three differences, each modulo its width
  assign next_delay  = current_delay + {{4{current_first[27]}}, current_first};
  assign next_first  = current_first + {{4{current_second[23]}}, current_second};
  assign next_second = current_second + {{14{current_third[9]}}, current_third};

  // Load from the seed at a line start, else step after the channel's read
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic        step_clk;
    logic [31:0] delay_q;
    logic [27:0] first_q;
    logic [23:0] second_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | step[c]),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_q  <= '0;
        first_q  <= '0;
        second_q <= '0;
      end else if (load) begin
        delay_q  <= {3'b000, seed[c][56:40], 12'h000};
        first_q  <= {{4{seed[c][39]}}, seed[c][39:24], 8'h00};
        second_q <= {{8{seed[c][23]}}, seed[c][23:10], 2'b00};
      end else begin
        delay_q  <= next_delay;
        first_q  <= next_first;
        second_q <= next_second;
      end
    end

    assign delay[c]  = delay_q;
    assign first[c]  = first_q;
    assign second[c] = second_q;
  end

  // Hold the line constants
  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk or negedge rst_n) begin
    if (!rst_n) begin
      third    <= '0;
      aperture <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        third[c]    <= 10'(seed[c]);
        aperture[c] <= 7'(seed[c] >> 57);
      end
    end
  end

endmodule
