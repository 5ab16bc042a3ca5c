module fft_engine (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        start_i,
  input  logic [3:0]  first_stage_i,
  input  logic [9:0]  halve_i,
  output logic        busy_o,
  output logic        rd_en_o,
  output logic [8:0]  rd_addr0_o,
  output logic [8:0]  rd_addr1_o,
  input  logic [31:0] rd_data0_i,
  input  logic [31:0] rd_data1_i,
  output logic        wr_en_o,
  output logic [8:0]  wr_addr0_o,
  output logic [8:0]  wr_addr1_o,
  output logic [31:0] wr_data0_o,
  output logic [31:0] wr_data1_o,
  output logic        tw_en_o,
  output logic [7:0]  tw_addr_o,
  input  logic [31:0] tw_data_i,
  output logic        out_valid_o,
  output logic [8:0]  out_index_o,
  output logic [31:0] out_a_o,
  output logic [31:0] out_b_o
);

  localparam logic [9:0] LAST_CYCLE = 10'd517;

  logic       busy_q;
  logic [3:0] stage_q;
  logic [9:0] cycle_q;
  logic       last_stage;
  logic       reading;

  // stage and cycle counters
  assign last_stage = stage_q == 4'd9;
  assign reading    = busy_q && !cycle_q[9];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      busy_q  <= 1'b0;
      stage_q <= 4'd0;
      cycle_q <= 10'd0;
    end else if (!busy_q) begin
      if (start_i) begin
        busy_q  <= 1'b1;
        stage_q <= first_stage_i;
        cycle_q <= 10'd0;
      end
    end else if (cycle_q == LAST_CYCLE && !last_stage) begin
      stage_q <= stage_q + 4'd1;
      cycle_q <= 10'd0;
    end else if (cycle_q == LAST_CYCLE + 10'd1) begin
      busy_q  <= 1'b0;
    end else begin
      cycle_q <= cycle_q + 10'd1;
    end
  end

  assign busy_o = busy_q;

  // butterfly positions
  function automatic logic [8:0] low_mask(input logic [3:0] stage);
    return 9'((10'd1 << stage) - 10'd1);
  endfunction

  function automatic logic [9:0] lower_position(input logic [8:0] index, input logic [3:0] stage);
    logic [8:0] mask;
    mask = low_mask(stage);
    return {index & ~mask, 1'b0} | {1'b0, index & mask};
  endfunction

  function automatic logic [9:0] upper_position(input logic [8:0] index, input logic [3:0] stage);
    return lower_position(index, stage) | (10'd1 << stage);
  endfunction

  // read side
  logic [8:0] read_index;
  logic [8:0] read_lower;
  logic [8:0] read_upper;
  logic       read_swap;
  logic [8:0] exponent;

  logic       rd_en_q;
  logic [8:0] rd_addr0_q;
  logic [8:0] rd_addr1_q;
  logic [7:0] tw_addr_q;
  logic [2:0] swap_q;
  logic [2:0] fold_q;
  logic [5:0] valid_q;

  assign read_index = cycle_q[8:0];
  assign read_lower = 9'(lower_position(read_index, stage_q) >> 1);
  assign read_upper = 9'(upper_position(read_index, stage_q) >> 1);
  assign read_swap  = ^read_index;
  assign exponent   = 9'({read_index & low_mask(stage_q)} << (4'd9 - stage_q));

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= 6'd0;
    end else begin
      valid_q <= {valid_q[4:0], reading};
    end
  end

  // the read enable also enables the twiddle ram, whose pins no reset may move between edges
  always_ff @(posedge clk_i) begin
    rd_en_q <= reading;
  end

  always_ff @(posedge clk_i) begin
    rd_addr0_q <= read_swap ? read_upper : read_lower;
    rd_addr1_q <= read_swap ? read_lower : read_upper;
    tw_addr_q  <= exponent[7:0];
    swap_q     <= {swap_q[1:0], read_swap};
    fold_q     <= {fold_q[1:0], exponent[8]};
  end

  assign rd_en_o    = rd_en_q;
  assign rd_addr0_o = rd_addr0_q;
  assign rd_addr1_o = rd_addr1_q;
  assign tw_en_o    = rd_en_q;
  assign tw_addr_o  = tw_addr_q;

  // arithmetic
  logic        write_swap;
  logic [31:0] wr_data0;
  logic [31:0] wr_data1;

  fft_butterfly u_butterfly (
    .clk_i      (clk_i),
    .bank0_i    (rd_data0_i),
    .bank1_i    (rd_data1_i),
    .twiddle_i  (tw_data_i),
    .swap_i     (swap_q[2]),
    .fold_i     (fold_q[2]),
    .halve_i    (halve_i[stage_q]),
    .wr_data0_o (wr_data0),
    .wr_data1_o (wr_data1),
    .wr_swap_o  (write_swap)
  );

  // write side
  logic [8:0] write_index_q;
  logic [8:0] write_lower;
  logic [8:0] write_upper;
  logic       write_parity;
  logic       wr_en_q;
  logic [8:0] wr_addr0_q;
  logic [8:0] wr_addr1_q;
  logic       out_valid_q;
  logic [8:0] out_index_q;

  assign write_lower  = 9'(lower_position(write_index_q, stage_q) >> 1);
  assign write_upper  = 9'(upper_position(write_index_q, stage_q) >> 1);
  assign write_parity = ^write_index_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      write_index_q <= 9'd0;
      wr_en_q       <= 1'b0;
      out_valid_q   <= 1'b0;
    end else begin
      if (start_i && !busy_q) begin
        write_index_q <= 9'd0;
      end else if (valid_q[5]) begin
        write_index_q <= write_index_q + 9'd1;
      end
      wr_en_q     <= valid_q[5] && !last_stage;
      out_valid_q <= valid_q[5] && last_stage;
    end
  end

  always_ff @(posedge clk_i) begin
    wr_addr0_q  <= write_parity ? write_upper : write_lower;
    wr_addr1_q  <= write_parity ? write_lower : write_upper;
    out_index_q <= write_index_q;
  end

  assign wr_en_o     = wr_en_q;
  assign wr_addr0_o  = wr_addr0_q;
  assign wr_addr1_o  = wr_addr1_q;
  assign wr_data0_o  = wr_data0;
  assign wr_data1_o  = wr_data1;
  assign out_valid_o = out_valid_q;
  assign out_index_o = out_index_q;
  assign out_a_o     = write_swap ? wr_data1 : wr_data0;
  assign out_b_o     = write_swap ? wr_data0 : wr_data1;

endmodule
