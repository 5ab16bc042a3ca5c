module corr_ingest
  import acq_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        reference_i,
  input  logic        signal_i,
  input  logic [9:0]  index_i,
  input  logic [31:0] data_i,
  input  logic [9:0]  offset_i,
  output logic        busy_o,
  output logic        rd_en0_o,
  output logic        rd_en1_o,
  output logic [8:0]  rd_addr_o,
  input  logic [31:0] rd_data0_i,
  input  logic [31:0] rd_data1_i,
  output logic        wr_en0_o,
  output logic        wr_en1_o,
  output logic [8:0]  wr_addr_o,
  output logic [31:0] wr_data_o
);

  localparam int W = DATA_WIDTH;
  localparam logic signed [27:0] MAXIMUM = 28'((1 << (W - 1)) - 1);
  localparam logic signed [27:0] MINIMUM = -MAXIMUM;

  logic [8:0] reference_address;
  logic [9:0] signal_position;

  // transform positions
  assign reference_address = 9'(bitrev10(index_i) >> 1);
  assign signal_position   = bitrev10(index_i - offset_i);

  // reference read and signal delay
  logic        rd_en0_q;
  logic        rd_en1_q;
  logic [8:0]  rd_addr_q;
  logic [4:0]  signal_q;
  logic [4:0]  bank_q;
  logic [8:0]  address_q [4];
  logic [31:0] signal_word_q [3];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rd_en0_q <= 1'b0;
      rd_en1_q <= 1'b0;
      signal_q <= 5'd0;
    end else begin
      rd_en0_q <= signal_i && !(^signal_position);
      rd_en1_q <= signal_i && ^signal_position;
      signal_q <= {signal_q[3:0], signal_i};
    end
  end

  always_ff @(posedge clk_i) begin
    rd_addr_q        <= signal_position[9:1];
    bank_q           <= {bank_q[3:0], ^signal_position};
    address_q[0]     <= rd_addr_q;
    address_q[1]     <= address_q[0];
    address_q[2]     <= address_q[1];
    address_q[3]     <= address_q[2];
    signal_word_q[0] <= data_i;
    signal_word_q[1] <= signal_word_q[0];
    signal_word_q[2] <= signal_word_q[1];
  end

  assign rd_en0_o  = rd_en0_q;
  assign rd_en1_o  = rd_en1_q;
  assign rd_addr_o = rd_addr_q;

  // operands
  logic [31:0] reference_word_q;
  logic [31:0] signal_operand_q;

  always_ff @(posedge clk_i) begin
    reference_word_q <= bank_q[2] ? rd_data1_i : rd_data0_i;
    signal_operand_q <= signal_word_q[2];
  end

  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;

  fft_product_sum #(
    .DATA_WIDTH (W),
    .SUBTRACT   (1'b0),
    .ROUNDING   (33'h10)
  ) u_real (
    .x1_i    (signal_operand_q[16 +: W]),
    .y1_i    (16'(signed'(reference_word_q[16 +: W]))),
    .x2_i    (signal_operand_q[0 +: W]),
    .y2_i    (16'(signed'(reference_word_q[0 +: W]))),
    .sum_o   (real_sum),
    .carry_o (real_carry)
  );

  fft_product_sum #(
    .DATA_WIDTH (W),
    .SUBTRACT   (1'b1),
    .ROUNDING   (33'h10)
  ) u_imag (
    .x1_i    (signal_operand_q[16 +: W]),
    .y1_i    (16'(signed'(reference_word_q[0 +: W]))),
    .x2_i    (signal_operand_q[0 +: W]),
    .y2_i    (16'(signed'(reference_word_q[16 +: W]))),
    .sum_o   (imag_sum),
    .carry_o (imag_carry)
  );

  logic [32:0] real_sum_q;
  logic [32:0] real_carry_q;
  logic [32:0] imag_sum_q;
  logic [32:0] imag_carry_q;

  always_ff @(posedge clk_i) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // rounding, saturation and write
  function automatic logic [15:0] limit(input logic signed [27:0] value);
    if (value > MAXIMUM) begin
      return MAXIMUM[15:0];
    end else if (value < MINIMUM) begin
      return MINIMUM[15:0];
    end
    return value[15:0];
  endfunction

  logic        wr_en0_q;
  logic        wr_en1_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wr_en0_q <= 1'b0;
      wr_en1_q <= 1'b0;
    end else begin
      wr_en0_q <= (reference_i && !(^index_i)) || (signal_q[4] && !bank_q[4]);
      wr_en1_q <= (reference_i && ^index_i) || (signal_q[4] && bank_q[4]);
    end
  end

  always_ff @(posedge clk_i) begin
    if (reference_i) begin
      wr_addr_q <= reference_address;
      wr_data_q <= data_i;
    end else begin
      wr_addr_q <= address_q[3];
      wr_data_q <= {limit(28'((real_sum_q + real_carry_q) >> 5)), limit(28'((imag_sum_q + imag_carry_q) >> 5))};
    end
  end

  assign wr_en0_o  = wr_en0_q;
  assign wr_en1_o  = wr_en1_q;
  assign wr_addr_o = wr_addr_q;
  assign wr_data_o = wr_data_q;
  assign busy_o    = |signal_q || wr_en0_q || wr_en1_q;

endmodule
