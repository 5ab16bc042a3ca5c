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

  localparam int W       = DATA_WIDTH;
  localparam int PRODUCT = 2 * W + 1;
  localparam int SHIFT   = W - 11;
  localparam int SCALED  = PRODUCT - SHIFT;

  localparam logic signed [SCALED-1:0] MAXIMUM = SCALED'((1 << (W - 1)) - 1);
  localparam logic signed [SCALED-1:0] MINIMUM = -MAXIMUM;

  logic [8:0] reference_address;
  logic [9:0] signal_position;

  // transform positions
  assign reference_address = 9'(bitrev10(index_i) >> 1);
  assign signal_position   = bitrev10(index_i - offset_i);

  // reference read and signal delay
  logic           rd_en0_q;
  logic           rd_en1_q;
  logic [8:0]     rd_addr_q;
  logic [4:0]     signal_q;
  logic [4:0]     bank_q;
  logic [8:0]     address_q [4];
  logic [2*W-1:0] signal_word_q [3];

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
    signal_word_q[0] <= {data_i[16 +: W], data_i[0 +: W]};
    signal_word_q[1] <= signal_word_q[0];
    signal_word_q[2] <= signal_word_q[1];
  end

  assign rd_en0_o  = rd_en0_q;
  assign rd_en1_o  = rd_en1_q;
  assign rd_addr_o = rd_addr_q;

  // operands
  logic [2*W-1:0] bank0_parts;
  logic [2*W-1:0] bank1_parts;
  logic [2*W-1:0] reference_word_q;
  logic [2*W-1:0] signal_operand_q;

  // the bits above each part repeat its sign
  if (W < 16) begin : g_sign
    logic [4*(16-W)-1:0] sign_unused;
    assign sign_unused = {rd_data0_i[31:16+W], rd_data0_i[15:W], rd_data1_i[31:16+W], rd_data1_i[15:W]};
  end

  assign bank0_parts = {rd_data0_i[16 +: W], rd_data0_i[0 +: W]};
  assign bank1_parts = {rd_data1_i[16 +: W], rd_data1_i[0 +: W]};

  always_ff @(posedge clk_i) begin
    reference_word_q <= bank_q[2] ? bank1_parts : bank0_parts;
    signal_operand_q <= signal_word_q[2];
  end

  logic [PRODUCT-1:0] real_sum;
  logic [PRODUCT-1:0] real_carry;
  logic [PRODUCT-1:0] imag_sum;
  logic [PRODUCT-1:0] imag_carry;

  fft_product_sum #(
    .DATA_WIDTH  (W),
    .COEFF_WIDTH (W),
    .SUBTRACT    (1'b0),
    .ROUNDING    (1 << (SHIFT - 1))
  ) u_real (
    .x1_i    (signal_operand_q[W +: W]),
    .y1_i    (reference_word_q[W +: W]),
    .x2_i    (signal_operand_q[0 +: W]),
    .y2_i    (reference_word_q[0 +: W]),
    .sum_o   (real_sum),
    .carry_o (real_carry)
  );

  fft_product_sum #(
    .DATA_WIDTH  (W),
    .COEFF_WIDTH (W),
    .SUBTRACT    (1'b1),
    .ROUNDING    (1 << (SHIFT - 1))
  ) u_imag (
    .x1_i    (signal_operand_q[W +: W]),
    .y1_i    (reference_word_q[0 +: W]),
    .x2_i    (signal_operand_q[0 +: W]),
    .y2_i    (reference_word_q[W +: W]),
    .sum_o   (imag_sum),
    .carry_o (imag_carry)
  );

  logic [PRODUCT-1:0] real_sum_q;
  logic [PRODUCT-1:0] real_carry_q;
  logic [PRODUCT-1:0] imag_sum_q;
  logic [PRODUCT-1:0] imag_carry_q;

  always_ff @(posedge clk_i) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // rounding, saturation and write
  function automatic logic [15:0] limit(input logic signed [SCALED-1:0] value);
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
      wr_data_q <= {limit(SCALED'((real_sum_q + real_carry_q) >> SHIFT)), limit(SCALED'((imag_sum_q + imag_carry_q) >> SHIFT))};
    end
  end

  assign wr_en0_o  = wr_en0_q;
  assign wr_en1_o  = wr_en1_q;
  assign wr_addr_o = wr_addr_q;
  assign wr_data_o = wr_data_q;
  assign busy_o    = |signal_q || wr_en0_q || wr_en1_q;

endmodule
