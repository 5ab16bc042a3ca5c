(* blackbox *)
module rf_frontend (
  input  logic       ref_clk,
  input  logic       rf_in_p,
  input  logic       rf_in_n,
  input  logic [7:0] pll_cfg,
  input  logic       pll_en,
  output logic       pll_lock,
  output logic       core_clk,
  output logic       sample_clk,
  output logic [3:0] sample_i,
  output logic [3:0] sample_q
);
endmodule
