module round_control (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        start_i,
  input  logic        stop_i,
  input  logic        claim_i,
  input  logic        dwell_done_i,
  input  logic [4:0]  dwell_slot_i,
  input  logic [3:0]  bcast_ready_i,
  input  logic        records_busy_i,
  output logic        pair_free_o,
  output logic        all_ready_o,
  output logic        read_o,
  output logic [10:0] read_index_o,
  output logic        read_round_o,
  output logic        round_start_o,
  output logic [4:0]  round_slot_o,
  output logic        busy_o
);

  localparam logic [3:0] HOLDOFF_CYCLES = 4'd15;

  logic [3:0]  ready_q;
  logic        all_ready_q;
  logic        dwell_ready_q;
  logic [4:0]  dwell_slot_q;
  logic        next_round_q;
  logic        pair_free_q;
  logic        active_q;
  logic        round_q;
  logic [10:0] index_q;
  logic [3:0]  holdoff_q;

  logic start_round;
  logic last_read;

  // ready at the partition pins, shown for two cycles in a row
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      ready_q     <= 4'd0;
      all_ready_q <= 1'b0;
    end else begin
      ready_q     <= bcast_ready_i;
      all_ready_q <= &ready_q;
    end
  end

  assign all_ready_o = all_ready_q;

  // the last word reaches the partition pins five cycles after its read, and the ready samples that
  // follow it for eight cycles are ignored
  assign start_round = dwell_ready_q && !active_q && holdoff_q == 4'd0 && all_ready_q && &ready_q && !(stop_i && !next_round_q);
  assign last_read   = active_q && index_q == 11'd2047;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      dwell_ready_q <= 1'b0;
      dwell_slot_q  <= 5'd0;
      next_round_q  <= 1'b0;
      pair_free_q   <= 1'b1;
    end else if (start_i) begin
      dwell_ready_q <= 1'b0;
      next_round_q  <= 1'b0;
      pair_free_q   <= 1'b1;
    end else begin
      if (dwell_done_i) begin
        dwell_ready_q <= 1'b1;
        dwell_slot_q  <= dwell_slot_i;
        next_round_q  <= 1'b0;
      end else if (stop_i && dwell_ready_q && !next_round_q && !active_q) begin
        dwell_ready_q <= 1'b0;
        pair_free_q   <= 1'b1;
      end else if (last_read && round_q) begin
        dwell_ready_q <= 1'b0;
        pair_free_q   <= 1'b1;
      end else if (start_round) begin
        next_round_q <= 1'b1;
      end

      if (claim_i) begin
        pair_free_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      active_q     <= 1'b0;
      round_q      <= 1'b0;
      index_q      <= 11'd0;
      holdoff_q    <= 4'd0;
    end else begin
      if (start_round) begin
        active_q     <= 1'b1;
        round_q      <= next_round_q;
        index_q      <= 11'd0;
      end else if (active_q) begin
        index_q <= index_q + 11'd1;
        if (last_read) begin
          active_q <= 1'b0;
        end
      end

      if (last_read) begin
        holdoff_q <= HOLDOFF_CYCLES;
      end else if (holdoff_q != 4'd0) begin
        holdoff_q <= holdoff_q - 4'd1;
      end
    end
  end

  assign pair_free_o   = pair_free_q;
  assign read_o        = active_q;
  assign read_index_o  = index_q;
  assign read_round_o  = round_q;
  assign round_start_o = start_round;
  assign round_slot_o  = dwell_slot_q;
  assign busy_o        = dwell_ready_q || active_q || records_busy_i;

endmodule
