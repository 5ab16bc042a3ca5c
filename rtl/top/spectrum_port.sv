module spectrum_port (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        write_i,
  input  logic [8:0]  write_index_i,
  input  logic [31:0] write_low_i,
  input  logic [31:0] write_high_i,
  input  logic        read_i,
  input  logic        read_high_i,
  input  logic [8:0]  read_addr_i,
  output logic        en0_o,
  output logic        en1_o,
  output logic        we_o,
  output logic [8:0]  addr_o,
  output logic [31:0] wr_data0_o,
  output logic [31:0] wr_data1_o
);

  // writes and broadcast reads never meet, so one register set drives the pair
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      en0_o <= 1'b0;
      en1_o <= 1'b0;
      we_o  <= 1'b0;
    end else begin
      en0_o <= write_i || (read_i && !read_high_i);
      en1_o <= write_i || (read_i && read_high_i);
      we_o  <= write_i;
    end
  end

  always_ff @(posedge clk_i) begin
    addr_o <= write_i ? write_index_i : read_addr_i;
    if (write_i) begin
      wr_data0_o <= write_low_i;
      wr_data1_o <= write_high_i;
    end
  end

endmodule
