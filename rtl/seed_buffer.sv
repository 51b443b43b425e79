// Next-line seed buffer

module seed_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        group_index,
  input  logic              seed_valid,
  input  logic [6:0]        seed_index,
  input  logic [31:0]       seed_data,
  output logic [15:0][63:0] seed
);

  logic        own_beat;
  logic [31:0] half_enable;
  logic [31:0] half_clk;

  // Keep only this partition's beats
  assign own_beat = seed_valid & (seed_index[6:5] == group_index);

  // Write one half of one channel's seed per beat
  for (genvar h = 0; h < 32; h++) begin : gen_half
    logic [31:0] half;

    assign half_enable[h] = own_beat & (seed_index[4:0] == h);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (half_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );

    always_ff @(posedge half_clk[h] or negedge rst_n) begin
      if (!rst_n) begin
        half <= '0;
      end else begin
        half <= seed_data;
      end
    end

    assign seed[h / 2][32 * (h % 2) +: 32] = half;
  end

endmodule
