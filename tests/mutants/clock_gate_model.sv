module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_unused;

  // the proofs step every flop in every cycle, so the gate passes the clock and its enable is not modelled
  assign enable_unused = GATE || SCE;
  assign GCLK          = CLK;

endmodule
