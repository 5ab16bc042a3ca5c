module link_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic link_rst_ni,
  input  logic scan_mode_i,
  input  logic scan_rst_ni,
  output logic rst_no
);

  logic stage1_q;
  logic stage2_q;

  // the crossing's reset from the other domain is taken on this clock's edges, so the crossing's end, and every
  // decision made from it, changes only just after an edge; this domain's own reset still clears it at once
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= link_rst_ni;
      stage2_q <= stage1_q;
    end
  end

  assign rst_no = scan_mode_i ? scan_rst_ni : stage2_q;

endmodule
