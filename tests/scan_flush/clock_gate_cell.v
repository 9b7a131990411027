// Clock gate cell for the scan flush. read_liberty leaves this cell out because the Liberty
// describes it with a statetable: the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
