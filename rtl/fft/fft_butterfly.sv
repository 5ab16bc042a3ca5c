module fft_butterfly
  import acq_pkg::*;
(
  input  logic        clk_i,
  input  logic [31:0] bank0_i,
  input  logic [31:0] bank1_i,
  input  logic [31:0] twiddle_i,
  input  logic        swap_i,
  input  logic        fold_i,
  input  logic        halve_i,
  output logic [31:0] wr_data0_o,
  output logic [31:0] wr_data1_o,
  output logic        wr_swap_o
);

  localparam int W       = DATA_WIDTH;
  localparam int PRODUCT = W + 17;

  localparam logic signed [W+2:0] MAXIMUM = (W + 3)'((1 << (W - 1)) - 1);
  localparam logic signed [W+2:0] MINIMUM = -MAXIMUM;

  logic [2*W-1:0]      a_q [3];
  logic [2*W-1:0]      b_q;
  logic signed [15:0]  wr_q;
  logic signed [15:0]  wi_q;
  logic [3:0]          swap_q;

  logic [PRODUCT-1:0]  real_sum_q;
  logic [PRODUCT-1:0]  real_carry_q;
  logic [PRODUCT-1:0]  imag_sum_q;
  logic [PRODUCT-1:0]  imag_carry_q;
  logic [PRODUCT-1:0]  real_sum;
  logic [PRODUCT-1:0]  real_carry;
  logic [PRODUCT-1:0]  imag_sum;
  logic [PRODUCT-1:0]  imag_carry;

  logic signed [W+1:0] tr_q;
  logic signed [W+1:0] ti_q;

  logic [31:0]         bank0_q;
  logic [31:0]         bank1_q;

  logic [2*W-1:0]      bank0_parts;
  logic [2*W-1:0]      bank1_parts;

  // the bits above each part repeat its sign
  if (W < 16) begin : g_sign
    logic [4*(16-W)-1:0] sign_unused;
    assign sign_unused = {bank0_i[31:16+W], bank0_i[15:W], bank1_i[31:16+W], bank1_i[15:W]};
  end

  // operand swap and quarter-wave twiddle fold
  assign bank0_parts = {bank0_i[16 +: W], bank0_i[0 +: W]};
  assign bank1_parts = {bank1_i[16 +: W], bank1_i[0 +: W]};

  always_ff @(posedge clk_i) begin
    a_q[0]    <= swap_i ? bank1_parts : bank0_parts;
    b_q       <= swap_i ? bank0_parts : bank1_parts;
    wr_q      <= fold_i ? twiddle_i[15:0] : twiddle_i[31:16];
    wi_q      <= fold_i ? -twiddle_i[31:16] : twiddle_i[15:0];
    swap_q[0] <= swap_i;
  end

  // partial products to carry-save form
  fft_product_sum #(
    .DATA_WIDTH  (W),
    .COEFF_WIDTH (16),
    .SUBTRACT    (1'b1),
    .ROUNDING    (1 << 14)
  ) u_real (
    .x1_i    (b_q[W +: W]),
    .y1_i    (wr_q),
    .x2_i    (b_q[0 +: W]),
    .y2_i    (wi_q),
    .sum_o   (real_sum),
    .carry_o (real_carry)
  );

  fft_product_sum #(
    .DATA_WIDTH  (W),
    .COEFF_WIDTH (16),
    .SUBTRACT    (1'b0),
    .ROUNDING    (1 << 14)
  ) u_imag (
    .x1_i    (b_q[W +: W]),
    .y1_i    (wi_q),
    .x2_i    (b_q[0 +: W]),
    .y2_i    (wr_q),
    .sum_o   (imag_sum),
    .carry_o (imag_carry)
  );

  always_ff @(posedge clk_i) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
    a_q[1]       <= a_q[0];
    swap_q[1]    <= swap_q[0];
  end

  // multiply sums and rounding
  always_ff @(posedge clk_i) begin
    tr_q      <= (W + 2)'((real_sum_q + real_carry_q) >> 15);
    ti_q      <= (W + 2)'((imag_sum_q + imag_carry_q) >> 15);
    a_q[2]    <= a_q[1];
    swap_q[2] <= swap_q[1];
  end

  // sum and difference, scaling, saturation, write swap
  function automatic logic [15:0] scale(input logic signed [W+2:0] value, input logic halve);
    logic signed [W+2:0] shifted;
    shifted = halve ? value >>> 1 : value;
    if (shifted > MAXIMUM) begin
      return MAXIMUM[15:0];
    end else if (shifted < MINIMUM) begin
      return MINIMUM[15:0];
    end
    return shifted[15:0];
  endfunction

  logic signed [W+2:0] a_real;
  logic signed [W+2:0] a_imag;
  logic signed [W+2:0] t_real;
  logic signed [W+2:0] t_imag;
  logic signed [W+2:0] rounding;
  logic [31:0]         sum;
  logic [31:0]         difference;

  // the rounding bit joins the sum, so each result takes one adder
  assign a_real     = (W + 3)'(signed'(a_q[2][W +: W]));
  assign a_imag     = (W + 3)'(signed'(a_q[2][0 +: W]));
  assign t_real     = (W + 3)'(tr_q);
  assign t_imag     = (W + 3)'(ti_q);
  assign rounding   = (W + 3)'(halve_i);
  assign sum        = {scale(a_real + t_real + rounding, halve_i), scale(a_imag + t_imag + rounding, halve_i)};
  assign difference = {scale(a_real - t_real + rounding, halve_i), scale(a_imag - t_imag + rounding, halve_i)};

  always_ff @(posedge clk_i) begin
    bank0_q   <= swap_q[2] ? difference : sum;
    bank1_q   <= swap_q[2] ? sum : difference;
    swap_q[3] <= swap_q[2];
  end

  assign wr_data0_o = bank0_q;
  assign wr_data1_o = bank1_q;
  assign wr_swap_o  = swap_q[3];

endmodule
