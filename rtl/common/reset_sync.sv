module reset_sync (
  input  logic clk_i,
  input  logic arst_ni,
  input  logic scan_mode_i,
  input  logic scan_rst_ni,
  output logic rst_no
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk_i or negedge arst_ni) begin
    if (!arst_ni) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_no = scan_mode_i ? scan_rst_ni : stage2_q;

endmodule
