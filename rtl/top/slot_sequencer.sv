module slot_sequencer
  import acq_pkg::*;
(
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        start_i,
  input  logic        stop_i,
  input  logic [7:0]  dwells_i,
  input  logic        sample_valid_i,
  input  logic [4:0]  sample_i_i,
  input  logic [4:0]  sample_q_i,
  input  logic        sample_up_i,
  output logic        gen_load_o,
  output logic        gen_step_o,
  input  logic        chip_i,
  output logic        load_we0_o,
  output logic        load_we1_o,
  output logic [8:0]  load_addr_o,
  output logic [31:0] load_data_o,
  output logic        fft_start_o,
  output logic [3:0]  fft_first_stage_o,
  output logic [9:0]  fft_halve_o,
  input  logic        fft_busy_i,
  input  logic        fft_out_valid_i,
  output logic        sig_we_o,
  output logic        ref_we_o,
  input  logic        pair_free_i,
  output logic        claim_o,
  output logic        dwell_done_o,
  output logic [4:0]  dwell_slot_o,
  input  logic        rounds_busy_i,
  output logic        running_o
);

  localparam logic [14:0] SLOT_CYCLES = 15'd16608;
  localparam logic [11:0] SLOT_CHIPS = 12'd1384;
  localparam logic [11:0] SKIP_AFTER_WINDOW = 12'd1128;
  localparam logic [15:0] REFERENCE_PLUS = 16'(1 << (DATA_WIDTH - 11));
  localparam logic [15:0] REFERENCE_MINUS = -REFERENCE_PLUS;

  // the signal transform halves in its last 16 - DATA_WIDTH stages, which keeps its full-scale output in range
  localparam logic [9:0] SIGNAL_HALVING = 10'h3ff << (DATA_WIDTH - 6);

  typedef enum logic [2:0] {
    CHAIN_IDLE,
    CHAIN_CAPTURE,
    CHAIN_SIGNAL,
    CHAIN_LOAD,
    CHAIN_REFERENCE
  } chain_t;

  chain_t      chain_q;
  logic        search_q;
  logic        stopping_q;
  logic        running_q;
  logic [14:0] slot_cycle_q;
  logic [4:0]  slot_q;
  logic [4:0]  chain_slot_q;
  logic [7:0]  dwells_left_q;
  logic        unlimited_q;
  logic [9:0]  count_q;
  logic [11:0] skip_q;
  logic        claimed_q;
  logic        decided_q;
  logic        fft_start_q;

  logic slot_next;
  logic capture_ok;
  logic fft_done;
  logic first_output;
  logic claim;
  logic abort;
  logic discard;

  // slot grid, the cycle after slot_next is the first cycle of a slot
  assign slot_next  = start_i || (search_q && slot_cycle_q == SLOT_CYCLES - 15'd1);
  assign capture_ok = chain_q == CHAIN_IDLE && sample_up_i && (start_i || !stop_i);
  assign discard    = stopping_q || stop_i;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      slot_cycle_q <= 15'd0;
      slot_q       <= 5'd0;
    end else if (start_i) begin
      slot_cycle_q <= 15'd0;
      slot_q       <= 5'd0;
    end else if (search_q) begin
      if (slot_next) begin
        slot_cycle_q <= 15'd0;
        slot_q       <= slot_q + 5'd1;
      end else begin
        slot_cycle_q <= slot_cycle_q + 15'd1;
      end
    end
  end

  // search
  assign fft_done     = !fft_busy_i && !fft_start_q;
  assign first_output = fft_out_valid_i && !decided_q;
  assign claim        = pair_free_i && !discard && (unlimited_q || dwells_left_q != 8'd0);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      search_q      <= 1'b0;
      stopping_q    <= 1'b0;
      dwells_left_q <= 8'd0;
      unlimited_q   <= 1'b0;
    end else if (start_i) begin
      search_q      <= 1'b1;
      stopping_q    <= 1'b0;
      dwells_left_q <= dwells_i;
      unlimited_q   <= dwells_i == 8'd0;
    end else begin
      if (stop_i) begin
        search_q <= 1'b0;
      end else if (claim_o && !unlimited_q && dwells_left_q == 8'd1) begin
        search_q <= 1'b0;
      end

      if (stop_i && running_q) begin
        stopping_q <= 1'b1;
      end else if (!running_q) begin
        stopping_q <= 1'b0;
      end

      if (claim_o && !unlimited_q) begin
        dwells_left_q <= dwells_left_q - 8'd1;
      end
    end
  end

  // the register, not the decode, crosses to the ring node
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      running_q <= 1'b0;
    end else begin
      running_q <= start_i || search_q || chain_q != CHAIN_IDLE || rounds_busy_i;
    end
  end

  assign running_o = running_q;

  // dwell chain
  assign abort = discard || !sample_up_i;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      chain_q      <= CHAIN_IDLE;
      chain_slot_q <= 5'd0;
      count_q      <= 10'd0;
      claimed_q    <= 1'b0;
      decided_q    <= 1'b0;
      fft_start_q  <= 1'b0;
    end else begin
      fft_start_q <= 1'b0;
      case (chain_q)
        CHAIN_IDLE: begin
          if (slot_next && capture_ok) begin
            chain_q      <= CHAIN_CAPTURE;
            chain_slot_q <= start_i ? 5'd0 : slot_q + 5'd1;
            count_q      <= 10'd0;
          end
        end
        CHAIN_CAPTURE: begin
          if (abort) begin
            chain_q <= CHAIN_IDLE;
          end else if (sample_valid_i) begin
            count_q <= count_q + 10'd1;
            if (count_q == 10'd1023) begin
              chain_q     <= CHAIN_SIGNAL;
              fft_start_q <= 1'b1;
              claimed_q   <= 1'b0;
              decided_q   <= 1'b0;
            end
          end
        end
        CHAIN_SIGNAL: begin
          if (first_output) begin
            claimed_q <= claim;
            decided_q <= 1'b1;
          end
          if (fft_done && claimed_q && !discard) begin
            chain_q <= CHAIN_LOAD;
            count_q <= 10'd0;
          end else if (fft_done) begin
            chain_q <= CHAIN_IDLE;
          end
        end
        CHAIN_LOAD: begin
          count_q <= count_q + 10'd1;
          if (discard) begin
            chain_q <= CHAIN_IDLE;
          end else if (count_q == 10'd511) begin
            chain_q     <= CHAIN_REFERENCE;
            fft_start_q <= 1'b1;
          end
        end
        CHAIN_REFERENCE: begin
          if (fft_done) begin
            chain_q <= CHAIN_IDLE;
          end
        end
        default: begin
          chain_q <= CHAIN_IDLE;
        end
      endcase
    end
  end

  assign fft_start_o       = fft_start_q;
  assign fft_first_stage_o = chain_q == CHAIN_REFERENCE ? 4'd1 : 4'd0;
  assign fft_halve_o       = chain_q == CHAIN_SIGNAL ? SIGNAL_HALVING : 10'd0;

  // spectrum writes, decided at the first output of the signal transform
  assign claim_o      = chain_q == CHAIN_SIGNAL && first_output && claim;
  assign sig_we_o     = chain_q == CHAIN_SIGNAL && fft_out_valid_i && (first_output ? claim : claimed_q && !discard);
  assign ref_we_o     = chain_q == CHAIN_REFERENCE && fft_out_valid_i && !discard;
  assign dwell_done_o = chain_q == CHAIN_REFERENCE && fft_done && !discard;
  assign dwell_slot_o = chain_slot_q;

  // reference generator, one chip every two load cycles, then free running to the next slot's window
  logic slot_without_window;
  logic window_dropped;

  assign slot_without_window = slot_next && !start_i && search_q && !stop_i && !capture_ok;
  assign window_dropped      = (chain_q == CHAIN_CAPTURE && abort) || (chain_q == CHAIN_SIGNAL && fft_done && !claimed_q);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      skip_q <= 12'd0;
    end else if (start_i) begin
      skip_q <= 12'd0;
    end else if (slot_without_window || window_dropped) begin
      skip_q <= skip_q + SLOT_CHIPS - {11'd0, skip_q != 12'd0};
    end else if (chain_q == CHAIN_LOAD && count_q == 10'd511) begin
      skip_q <= SKIP_AFTER_WINDOW;
    end else if (skip_q != 12'd0) begin
      skip_q <= skip_q - 12'd1;
    end
  end

  assign gen_load_o = start_i;
  assign gen_step_o = (chain_q == CHAIN_LOAD && count_q[0]) || skip_q != 12'd0;

  // sample n goes to position bitrev(n), which lies in bank parity(n), and load cycle m writes chip m / 2
  // of the window to address bitrev9(m) of both banks, which holds the (a, a) pair of the first stage
  logic [8:0] bank_addr;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      bank_addr[i] = count_q[8 - i];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      load_we0_o <= 1'b0;
      load_we1_o <= 1'b0;
    end else begin
      load_we0_o <= (chain_q == CHAIN_CAPTURE && !abort && sample_valid_i && !(^count_q)) || chain_q == CHAIN_LOAD;
      load_we1_o <= (chain_q == CHAIN_CAPTURE && !abort && sample_valid_i && ^count_q) || chain_q == CHAIN_LOAD;
    end
  end

  always_ff @(posedge clk_i) begin
    load_addr_o <= bank_addr;
    if (chain_q == CHAIN_LOAD) begin
      load_data_o <= {chip_i ? REFERENCE_MINUS : REFERENCE_PLUS, 16'd0};
    end else begin
      load_data_o <= {{11{sample_i_i[4]}}, sample_i_i, {11{sample_q_i[4]}}, sample_q_i};
    end
  end

endmodule
