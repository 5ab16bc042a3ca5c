module pcode_gen (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        load_i,
  input  logic        step_i,
  input  logic [23:0] seed_x1a_i,
  input  logic [23:0] seed_x1b_i,
  input  logic [23:0] seed_x2a_i,
  input  logic [23:0] seed_x2b_i,
  input  logic [31:0] seed_epoch_i,
  output logic        chip_o
);

  localparam logic [11:0] X1A_INIT = 12'h248;
  localparam logic [11:0] X1B_INIT = 12'h554;
  localparam logic [11:0] X2A_INIT = 12'h925;
  localparam logic [11:0] X2B_INIT = 12'h554;

  // states 4,091 (a registers) and 4,092 (b registers) shifts after the initial state
  localparam logic [11:0] X1A_LAST = 12'h124;
  localparam logic [11:0] X1B_LAST = 12'h2aa;
  localparam logic [11:0] X2A_LAST = 12'hc92;
  localparam logic [11:0] X2B_LAST = 12'h2aa;

  localparam logic [11:0] A_CYCLES = 12'd3750;
  localparam logic [11:0] B_CYCLES = 12'd3749;
  localparam logic [5:0]  X2_HOLD = 6'd37;
  localparam logic [18:0] LAST_EPOCH = 19'd403199;

  logic [11:0] x1a_q;
  logic [11:0] x1b_q;
  logic [11:0] x2a_q;
  logic [11:0] x2b_q;
  logic [11:0] c1a_q;
  logic [11:0] c1b_q;
  logic [11:0] c2a_q;
  logic [11:0] c2b_q;
  logic [5:0]  hold2_q;
  logic [18:0] epoch_q;
  logic [5:0]  prn_q;

  logic [11:0] x1a_shift;
  logic [11:0] x1b_shift;
  logic [11:0] x2a_shift;
  logic [11:0] x2b_shift;
  logic        x1a_last;
  logic        x1b_last;
  logic        x2a_last;
  logic        x2b_last;
  logic        x1_end;
  logic        week_end;
  logic        x2_held;

  // feedback, bit k - 1 holds stage k
  assign x1a_shift = {x1a_q[10:0], x1a_q[5] ^ x1a_q[7] ^ x1a_q[10] ^ x1a_q[11]};
  assign x1b_shift = {x1b_q[10:0], x1b_q[0] ^ x1b_q[1] ^ x1b_q[4] ^ x1b_q[7] ^ x1b_q[8] ^ x1b_q[9] ^ x1b_q[10] ^ x1b_q[11]};
  assign x2a_shift = {x2a_q[10:0], x2a_q[0] ^ x2a_q[2] ^ x2a_q[3] ^ x2a_q[4] ^ x2a_q[6] ^ x2a_q[7] ^ x2a_q[8] ^ x2a_q[9] ^ x2a_q[10] ^ x2a_q[11]};
  assign x2b_shift = {x2b_q[10:0], x2b_q[1] ^ x2b_q[2] ^ x2b_q[3] ^ x2b_q[7] ^ x2b_q[8] ^ x2b_q[11]};

  assign x1a_last = x1a_q == X1A_LAST;
  assign x1b_last = x1b_q == X1B_LAST;
  assign x2a_last = x2a_q == X2A_LAST;
  assign x2b_last = x2b_q == X2B_LAST;
  assign x1_end   = x1a_last && c1a_q == A_CYCLES - 12'd1;
  assign week_end = x1_end && epoch_q == LAST_EPOCH;
  assign x2_held  = c2a_q == A_CYCLES;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      x1a_q   <= 12'd0;
      x1b_q   <= 12'd0;
      x2a_q   <= 12'd0;
      x2b_q   <= 12'd0;
      c1a_q   <= 12'd0;
      c1b_q   <= 12'd0;
      c2a_q   <= 12'd0;
      c2b_q   <= 12'd0;
      hold2_q <= 6'd0;
      epoch_q <= 19'd0;
      prn_q   <= 6'd0;
    end else if (load_i) begin
      x1a_q   <= seed_x1a_i[11:0];
      c1a_q   <= seed_x1a_i[23:12];
      x1b_q   <= seed_x1b_i[11:0];
      c1b_q   <= seed_x1b_i[23:12];
      x2a_q   <= seed_x2a_i[11:0];
      c2a_q   <= seed_x2a_i[23:12];
      x2b_q   <= seed_x2b_i[11:0];
      c2b_q   <= seed_x2b_i[23:12];
      epoch_q <= seed_epoch_i[18:0];
      hold2_q <= seed_epoch_i[25:20];
      prn_q   <= seed_epoch_i[31:26];
    end else if (step_i && week_end) begin
      // the delayed x2 of the prn is held through the first prn chips of the week
      x1a_q   <= X1A_INIT;
      c1a_q   <= 12'd0;
      x1b_q   <= X1B_INIT;
      c1b_q   <= 12'd0;
      x2a_q   <= X2A_INIT;
      c2a_q   <= A_CYCLES;
      x2b_q   <= X2B_INIT;
      c2b_q   <= B_CYCLES;
      hold2_q <= X2_HOLD - prn_q;
      epoch_q <= 19'd0;
    end else if (step_i) begin
      // x1a and the x1 epoch
      if (x1a_last) begin
        x1a_q <= X1A_INIT;
        c1a_q <= x1_end ? 12'd0 : c1a_q + 12'd1;
      end else begin
        x1a_q <= x1a_shift;
      end

      if (x1_end) begin
        epoch_q <= epoch_q + 19'd1;
      end

      // x1b, halted for the rest of the x1 epoch after its last cycle
      if (x1_end) begin
        x1b_q <= X1B_INIT;
        c1b_q <= 12'd0;
      end else if (c1b_q != B_CYCLES) begin
        if (x1b_last) begin
          x1b_q <= X1B_INIT;
          c1b_q <= c1b_q + 12'd1;
        end else begin
          x1b_q <= x1b_shift;
        end
      end

      // x2 pair, held for 37 chips at the end of the x2 epoch
      if (x2_held) begin
        if (hold2_q == X2_HOLD - 6'd1) begin
          c2a_q   <= 12'd0;
          c2b_q   <= 12'd0;
          hold2_q <= 6'd0;
        end else begin
          hold2_q <= hold2_q + 6'd1;
        end
      end else begin
        if (x2a_last) begin
          x2a_q <= X2A_INIT;
          c2a_q <= c2a_q + 12'd1;
        end else begin
          x2a_q <= x2a_shift;
        end

        if (c2b_q != B_CYCLES) begin
          if (x2b_last) begin
            x2b_q <= X2B_INIT;
            c2b_q <= c2b_q + 12'd1;
          end else begin
            x2b_q <= x2b_shift;
          end
        end
      end
    end
  end

  assign chip_o = x1a_q[11] ^ x1b_q[11] ^ x2a_q[11] ^ x2b_q[11];

endmodule
