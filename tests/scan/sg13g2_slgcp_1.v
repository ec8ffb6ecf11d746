// Clock gate with test enable

// The Liberty describes this cell by a state table, so no model is written from it.
// The enable is latched while the clock is low, with the test enable ahead of the latch.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
