module clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic clk_o
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en_i),
    .SCE  (test_en_i),
    .CLK  (clk_i),
    .GCLK (clk_o)
  );

endmodule
