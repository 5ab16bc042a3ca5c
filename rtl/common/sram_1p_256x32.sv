module sram_1p_256x32 (
  input  logic        clk_i,
  input  logic        scan_mode_i,
  input  logic        en_i,
  input  logic        we_i,
  input  logic [7:0]  addr_i,
  input  logic [31:0] wr_data_i,
  output logic [31:0] rd_data_o
);

  logic        ram_enable;
  logic [31:0] ram_rd_data;
  logic [31:0] rd_data_q;

  assign ram_enable = en_i & ~scan_mode_i;

  // the contents outlive every reset, so no reset may move the controls between edges
  edge_check #(
    .WIDTH (10)
  ) u_control_check (
    .clk_i   (clk_i),
    .rst_ni  (1'b1),
    .value_i ({ram_enable, we_i, addr_i})
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk_i),
    .A_MEN       (ram_enable),
    .A_WEN       (we_i),
    .A_REN       (~we_i),
    .A_ADDR      (addr_i),
    .A_DIN       (wr_data_i),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_rd_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk_i) begin
    rd_data_q <= ram_rd_data;
  end

  assign rd_data_o = rd_data_q;

endmodule
