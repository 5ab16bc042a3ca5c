module corr_search
  import acq_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        clear_i,
  input  logic        valid_i,
  input  logic [8:0]  index_i,
  input  logic [31:0] data_i,
  output logic        done_o,
  output logic [55:0] fields_o
);

  localparam int W       = DATA_WIDTH;
  localparam int PRODUCT = 2 * W + 1;
  localparam int POWER   = 2 * W - 1;
  localparam int SUM     = 2 * W + 8;
  localparam int LOW     = SUM / 2;
  localparam int HIGH    = SUM - LOW;

  logic [2:0]     valid_q;
  logic [4:0]     last_q;
  logic [8:0]     lag_q [3];
  logic [2*W-1:0] lag_word_q;

  // the bits above each part repeat its sign
  if (W < 16) begin : g_sign
    logic [2*(16-W)-1:0] sign_unused;
    assign sign_unused = {data_i[31:16+W], data_i[15:W]};
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= 3'd0;
      last_q  <= 5'd0;
    end else begin
      valid_q <= {valid_q[1:0], valid_i};
      last_q  <= {last_q[3:0], valid_i && index_i == 9'd511};
    end
  end

  always_ff @(posedge clk_i) begin
    lag_word_q <= {data_i[16 +: W], data_i[0 +: W]};
    lag_q[0]   <= index_i;
    lag_q[1]   <= lag_q[0];
    lag_q[2]   <= lag_q[1];
  end

  // squares in carry-save form
  logic [PRODUCT-1:0] square_sum;
  logic [PRODUCT-1:0] square_carry;
  logic [PRODUCT-1:0] square_sum_q;
  logic [PRODUCT-1:0] square_carry_q;

  fft_product_sum #(
    .DATA_WIDTH  (W),
    .COEFF_WIDTH (W),
    .SUBTRACT    (1'b0),
    .ROUNDING    (0)
  ) u_square (
    .x1_i    (lag_word_q[W +: W]),
    .y1_i    (lag_word_q[W +: W]),
    .x2_i    (lag_word_q[0 +: W]),
    .y2_i    (lag_word_q[0 +: W]),
    .sum_o   (square_sum),
    .carry_o (square_carry)
  );

  always_ff @(posedge clk_i) begin
    square_sum_q   <= square_sum;
    square_carry_q <= square_carry;
  end

  // power, which fits 2W - 1 bits because saturation never gives the most negative code
  logic [POWER-1:0] power_q;

  always_ff @(posedge clk_i) begin
    power_q <= POWER'(square_sum_q + square_carry_q);
  end

  // two-peak search
  logic [POWER-1:0] peak1_q;
  logic [POWER-1:0] peak2_q;
  logic [8:0]       lag1_q;
  logic [8:0]       lag2_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      peak1_q <= '0;
      peak2_q <= '0;
      lag1_q  <= 9'd0;
      lag2_q  <= 9'd0;
    end else if (clear_i) begin
      peak1_q <= '0;
      peak2_q <= '0;
      lag1_q  <= 9'd0;
      lag2_q  <= 9'd0;
    end else if (valid_q[2]) begin
      if (power_q > peak1_q) begin
        peak1_q <= power_q;
        lag1_q  <= lag_q[2];
        peak2_q <= peak1_q;
        lag2_q  <= lag1_q;
      end else if (power_q > peak2_q) begin
        peak2_q <= power_q;
        lag2_q  <= lag_q[2];
      end
    end
  end

  // the power sum is added in two halves on consecutive cycles to keep its carry chain short
  logic [LOW-1:0]       sum_low_q;
  logic                 sum_carry_q;
  logic [POWER-LOW-1:0] power_high_q;
  logic [HIGH-1:0]      sum_high_q;
  logic                 sum_valid_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      sum_low_q    <= '0;
      sum_carry_q  <= 1'b0;
      power_high_q <= '0;
      sum_high_q   <= '0;
      sum_valid_q  <= 1'b0;
    end else if (clear_i) begin
      sum_low_q    <= '0;
      sum_carry_q  <= 1'b0;
      power_high_q <= '0;
      sum_high_q   <= '0;
      sum_valid_q  <= 1'b0;
    end else begin
      if (valid_q[2]) begin
        {sum_carry_q, sum_low_q} <= {1'b0, sum_low_q} + {1'b0, power_q[LOW-1:0]};
        power_high_q             <= power_q[POWER-1:LOW];
      end
      sum_valid_q <= valid_q[2];
      if (sum_valid_q) begin
        sum_high_q <= sum_high_q + HIGH'(power_high_q) + HIGH'(sum_carry_q);
      end
    end
  end

  // record fields
  // the sum field is the power sum shifted right by 2W - 8 and limited to 4,095 (bits 35:32 of the sum
  // saturate it); revision 0 shifted it by 2W - 5, where only bit 35 saturates it
  assign done_o = last_q[4];

  if (REVISION == 0) begin : g_sum_revision0
    assign fields_o = {lag1_q, lag2_q, peak1_q[POWER-1 -: 13], peak2_q[POWER-1 -: 13], sum_high_q[HIGH-1] ? 12'hfff : sum_high_q[HIGH-2 -: 12]};
  end else begin : g_sum
    assign fields_o = {lag1_q, lag2_q, peak1_q[POWER-1 -: 13], peak2_q[POWER-1 -: 13], |sum_high_q[HIGH-1 -: 4] ? 12'hfff : sum_high_q[HIGH-5 -: 12]};
  end

endmodule
