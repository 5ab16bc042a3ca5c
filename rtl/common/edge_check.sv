module edge_check #(
  parameter int WIDTH = 1
) (
  input logic             clk_i,
  input logic             rst_ni,
  input logic [WIDTH-1:0] value_i
);

  // simulation only: the checked signals change only in the time step of a rising clock edge, or in reset
  // pragma translate_off
  realtime edge_time;

  // the pass action keeps the time of each rising edge
  always @(posedge clk_i) begin
    clock_known: assert (!$isunknown(clk_i)) edge_time = $realtime;
  end

  always @(value_i) begin
    at_clock_edge: assert (!rst_ni || $realtime == edge_time)
      else $error("%m changed %0t after the last rising clock edge", $realtime - edge_time);
  end
  // pragma translate_on

endmodule
