module sram_2p_512x32 (
  input  logic        clk_i,
  input  logic        scan_mode_i,
  input  logic        rd_en_i,
  input  logic [8:0]  rd_addr_i,
  output logic [31:0] rd_data_o,
  input  logic        wr_en_i,
  input  logic [8:0]  wr_addr_i,
  input  logic [31:0] wr_data_i
);

  logic [31:0] ram_rd_data;
  logic [31:0] ram_wr_data_unused;
  logic [31:0] rd_data_q;

  // the macro has no collision logic, so a read and a write of one address in one cycle is a design fault
  always @(posedge clk_i) begin
    if (rd_en_i && wr_en_i && !scan_mode_i) begin
      assert (rd_addr_i != wr_addr_i);
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
    .A_CLK       (clk_i),
    .A_MEN       (rd_en_i & ~scan_mode_i),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr_i),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_i),
    .B_MEN       (wr_en_i & ~scan_mode_i),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_i),
    .B_DIN       (wr_data_i),
    .B_DLY       (1'b1),
    .B_DOUT      (ram_wr_data_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk_i) begin
    rd_data_q <= ram_rd_data;
  end

  assign rd_data_o = rd_data_q;

endmodule
