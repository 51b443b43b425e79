// Kit clock gates

// Liberty describes these cells as integrated clock gates, which yosys
// read_liberty does not model, so their latch is written out here.
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input  GATE;
  input  CLK;
  output GCLK;

  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
