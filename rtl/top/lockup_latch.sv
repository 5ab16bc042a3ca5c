module lockup_latch (
  input  logic clk_i,
  input  logic d_i,
  output logic q_o
);

  sg13g2_dllrq_1 u_cell (
    .GATE_N  (clk_i),
    .D       (d_i),
    .RESET_B (1'b1),
    .Q       (q_o)
  );

endmodule
