// Clock gate function for the proofs
// Mapped onto the kit cell's black box with techmap. The latch follows the kit's own model, and Yosys's
// formalff -declockgate recognises it and turns the registers behind the gate into clock enable registers.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
