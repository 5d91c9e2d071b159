// Interface of the kit's clock gate cell, as a black box for the project's proofs. The proofs read the
// crossbar and the sector FIFO, whose clock gates instantiate it; no proof depends on what it does.
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
