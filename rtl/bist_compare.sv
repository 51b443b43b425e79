// MBIST read compare

module bist_compare (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][63:0] read_word,
  input  logic             background,
  input  logic             compare,
  output logic [3:0]       fail
);

  logic expected_d1;
  logic expected_d2;
  logic compare_d1;
  logic compare_d2;

  // Delay the expected value to the captured read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_d1 <= 1'b0;
      expected_d2 <= 1'b0;
      compare_d1  <= 1'b0;
      compare_d2  <= 1'b0;
    end else begin
      expected_d1 <= background;
      expected_d2 <= expected_d1;
      compare_d1  <= compare;
      compare_d2  <= compare_d1;
    end
  end

  // Flag any bit that differs from the background
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        fail[m] <= compare_d2 & (read_word[m] != {64{expected_d2}});
      end
    end
  end

endmodule
