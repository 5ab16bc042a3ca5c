module fft_product_sum #(
  parameter int DATA_WIDTH  = 16,
  parameter int COEFF_WIDTH = 16,
  parameter bit SUBTRACT    = 1'b0,
  parameter int ROUNDING    = 0,
  localparam int WIDTH      = DATA_WIDTH + COEFF_WIDTH + 1
) (
  input  logic signed [DATA_WIDTH-1:0]  x1_i,
  input  logic signed [COEFF_WIDTH-1:0] y1_i,
  input  logic signed [DATA_WIDTH-1:0]  x2_i,
  input  logic signed [COEFF_WIDTH-1:0] y2_i,
  output logic        [WIDTH-1:0]       sum_o,
  output logic        [WIDTH-1:0]       carry_o
);

  localparam int DIGITS = (COEFF_WIDTH + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 3;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // each row's sign bit is inverted, so the sign extensions of all rows collapse into one constant
  function automatic logic [WIDTH-1:0] row_constants();
    logic [WIDTH-1:0] total;
    total = WIDTH'(ROUNDING);
    for (int row = 0; row < 2 * DIGITS; row++) begin
      total = total - (WIDTH'(1) << (DATA_WIDTH + 2 * (row % DIGITS)));
    end
    return total;
  endfunction

  localparam int               LEVELS   = level_count();
  localparam logic [WIDTH-1:0] CONSTANT = row_constants();

  // radix-4 booth partial products
  logic [DATA_WIDTH:0]   multiplicand [2];
  logic [2*DIGITS:0]     multiplier [2];
  logic [DIGITS-1:0]     negate [2];

  assign multiplicand[0] = (DATA_WIDTH + 1)'(x1_i);
  assign multiplicand[1] = (DATA_WIDTH + 1)'(x2_i);
  assign multiplier[0]   = {(2 * DIGITS)'(y1_i), 1'b0};
  assign multiplier[1]   = {(2 * DIGITS)'(y2_i), 1'b0};

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int N = rows_after(l);
    logic [WIDTH-1:0] row [N];

    if (l == 0) begin : rows
      for (genvar product = 0; product < 2; product++) begin : operand
        logic [WIDTH-1:0] negate_row;
        for (genvar i = 0; i < DIGITS; i++) begin : digit
          logic [2:0]          group;
          logic                one;
          logic                two;
          logic [DATA_WIDTH:0] term;
          assign group = multiplier[product][2*i +: 3];
          assign one   = group[1] ^ group[0];
          assign two   = (group[2] & !group[1] & !group[0]) | (!group[2] & group[1] & group[0]);
          assign negate[product][i] = group[2] ^ (product == 1 && SUBTRACT);
          assign term  = ({(DATA_WIDTH + 1){one}} & multiplicand[product]) | ({(DATA_WIDTH + 1){two}} & {multiplicand[product][DATA_WIDTH-1:0], 1'b0});
          assign row[DIGITS*product+i] = WIDTH'({~(term[DATA_WIDTH] ^ negate[product][i]), term[DATA_WIDTH-1:0] ^ {DATA_WIDTH{negate[product][i]}}}) << (2 * i);
        end
        for (genvar b = 0; b < WIDTH; b++) begin : negate_bit
          if (b % 2 == 0 && b < 2 * DIGITS) begin : used
            assign negate_row[b] = negate[product][b / 2];
          end else begin : empty
            assign negate_row[b] = 1'b0;
          end
        end
        assign row[2*DIGITS+product] = negate_row;
      end
      assign row[2*DIGITS+2] = CONSTANT;
    end else begin : adders
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] in0;
        logic [WIDTH-1:0] in1;
        logic [WIDTH-1:0] in2;
        logic [WIDTH-2:0] majority;
        assign in0        = level[l-1].row[3*g];
        assign in1        = level[l-1].row[3*g+1];
        assign in2        = level[l-1].row[3*g+2];
        assign majority   = (in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);
        assign row[2*g]   = in0 ^ in1 ^ in2;
        assign row[2*g+1] = {majority, 1'b0};
      end
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : pass
        assign row[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum_o   = level[LEVELS].row[0];
  assign carry_o = level[LEVELS].row[1];

endmodule
