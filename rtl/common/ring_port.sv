module ring_port (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [7:0]  data_i,
  input  logic        frame_i,
  output logic [7:0]  data_o,
  output logic        frame_o,
  input  logic [2:0]  node_id_i,
  input  logic        accept_all_i,
  output logic        wr_o,
  output logic [7:0]  addr_o,
  output logic [31:0] wdata_o,
  input  logic [31:0] rdata_i
);

  logic [7:0]  in_data_q;
  logic        in_frame_q;
  logic [7:0]  out_data_q;
  logic        out_frame_q;
  logic [2:0]  count_q;
  logic        write_q;
  logic        hit_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [23:0] rdata_q;
  logic        wr_q;

  logic header;
  logic header_write;
  logic [2:0] header_target;
  logic header_hit;
  logic read_hit;

  // pin register
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      in_data_q  <= 8'd0;
      in_frame_q <= 1'b0;
    end else begin
      in_data_q  <= data_i;
      in_frame_q <= frame_i;
    end
  end

  // byte position in the burst
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      count_q <= 3'd0;
    end else if (!in_frame_q) begin
      count_q <= 3'd0;
    end else if (count_q != 3'd7) begin
      count_q <= count_q + 3'd1;
    end
  end

  // header decode
  assign header        = in_frame_q && count_q == 3'd0;
  assign header_write  = in_data_q[7];
  assign header_target = in_data_q[6:4];
  assign header_hit    = header_target == node_id_i || (accept_all_i && header_write && header_target == 3'd5);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      write_q <= 1'b0;
      hit_q   <= 1'b0;
    end else if (header) begin
      write_q <= header_write;
      hit_q   <= header_hit;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      addr_q <= 8'd0;
    end else if (in_frame_q && count_q == 3'd1 && hit_q) begin
      addr_q <= in_data_q;
    end
  end

  // write data and strobe
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wdata_q <= 32'd0;
    end else if (in_frame_q && count_q >= 3'd2 && count_q <= 3'd5 && hit_q && write_q) begin
      wdata_q <= {wdata_q[23:0], in_data_q};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wr_q <= 1'b0;
    end else begin
      wr_q <= !in_frame_q && count_q == 3'd6 && hit_q && write_q;
    end
  end

  // read return
  assign read_hit = in_frame_q && hit_q && !write_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rdata_q <= 24'd0;
    end else if (read_hit && count_q == 3'd2) begin
      rdata_q <= rdata_i[23:0];
    end else if (read_hit && count_q >= 3'd3 && count_q <= 3'd5) begin
      rdata_q <= {rdata_q[15:0], 8'd0};
    end
  end

  // output register
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_data_q  <= 8'd0;
      out_frame_q <= 1'b0;
    end else begin
      out_frame_q <= in_frame_q;
      if (read_hit && count_q == 3'd2) begin
        out_data_q <= rdata_i[31:24];
      end else if (read_hit && count_q >= 3'd3 && count_q <= 3'd5) begin
        out_data_q <= rdata_q[23:16];
      end else begin
        out_data_q <= in_data_q;
      end
    end
  end

  assign data_o  = out_data_q;
  assign frame_o = out_frame_q;
  assign wr_o    = wr_q;
  assign addr_o  = addr_q;
  assign wdata_o = wdata_q;

endmodule
