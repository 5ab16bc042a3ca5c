module corr_control (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_mode_i,
  input  logic [1:0]  part_id_i,
  input  logic        word_valid_i,
  input  logic        word_round_i,
  input  logic [9:0]  word_index_i,
  input  logic        core_reset_flag_i,
  input  logic        setting_valid_i,
  input  logic [41:0] setting_word_i,
  output logic        setting_accept_o,
  output logic        reference_o,
  output logic        signal_o,
  output logic [9:0]  offset_o,
  input  logic        ingest_busy_i,
  output logic        engine_start_o,
  output logic        engine_owns_banks_o,
  output logic        search_clear_o,
  input  logic        search_done_i,
  input  logic [55:0] search_fields_i,
  output logic        twiddle_write_o,
  output logic [7:0]  twiddle_address_o,
  output logic [31:0] twiddle_data_o,
  output logic        bcast_ready_o,
  output logic        rec_valid_o,
  output logic [63:0] rec_data_o,
  input  logic        rec_ready_i
);

  localparam logic [1:0] KIND_OFFSET0 = 2'd1;
  localparam logic [1:0] KIND_OFFSET1 = 2'd2;
  localparam logic [1:0] KIND_TWIDDLE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    INGEST,
    TRANSFORM,
    REPORT
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        ready_shown_q;
  logic        word_valid_q;
  logic        round_q;
  logic [10:0] count_q;
  logic        words_done_q;
  logic        engine_start_q;
  logic        rec_valid_q;
  logic        start;
  logic        ingesting;

  // core copies of the settings
  logic [1:0]  setting_kind;
  logic        offset0_load;
  logic        offset1_load;
  logic        twiddle_load;
  logic        offset0_clock;
  logic        offset1_clock;
  logic        twiddle_clock;
  logic [9:0]  offset0_q;
  logic [9:0]  offset1_q;
  logic        twiddle_load_q;
  logic        twiddle_write_q;
  logic [7:0]  twiddle_address_q;
  logic [31:0] twiddle_data_q;

  assign setting_kind     = setting_word_i[41:40];
  assign offset0_load     = setting_valid_i && setting_kind == KIND_OFFSET0;
  assign offset1_load     = setting_valid_i && setting_kind == KIND_OFFSET1;
  assign twiddle_load     = setting_valid_i && setting_kind == KIND_TWIDDLE && (ready_q || core_reset_flag_i);
  assign setting_accept_o = setting_kind != KIND_TWIDDLE || ready_q || core_reset_flag_i;

  clock_gate u_offset0_gate (
    .clk_i     (clk_i),
    .en_i      (offset0_load),
    .test_en_i (scan_mode_i),
    .clk_o     (offset0_clock)
  );

  clock_gate u_offset1_gate (
    .clk_i     (clk_i),
    .en_i      (offset1_load),
    .test_en_i (scan_mode_i),
    .clk_o     (offset1_clock)
  );

  // the twiddle write is decided on one edge and loaded on the next, so that address, data and strobe load as one
  // even when a core reset clears the decision's inputs close to an edge; none of its registers has a reset, so the
  // ram's pins never move between edges, and the crossing's word is held well past both edges
  always_ff @(posedge clk_i) begin
    twiddle_load_q <= twiddle_load;
  end

  clock_gate u_twiddle_gate (
    .clk_i     (clk_i),
    .en_i      (twiddle_load_q),
    .test_en_i (scan_mode_i),
    .clk_o     (twiddle_clock)
  );

  always_ff @(posedge offset0_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      offset0_q <= 10'd0;
    end else begin
      offset0_q <= setting_word_i[9:0];
    end
  end

  always_ff @(posedge offset1_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      offset1_q <= 10'd0;
    end else begin
      offset1_q <= setting_word_i[9:0];
    end
  end

  always_ff @(posedge twiddle_clock) begin
    twiddle_address_q <= setting_word_i[39:32];
    twiddle_data_q    <= setting_word_i[31:0];
  end

  always_ff @(posedge clk_i) begin
    twiddle_write_q <= twiddle_load_q;
  end

  assign twiddle_write_o   = twiddle_write_q;
  assign twiddle_address_o = twiddle_address_q;
  assign twiddle_data_o    = twiddle_data_q;

  // a round starts with a word of index 0 after a gap, if the partition showed ready when it arrived
  assign start     = state_q == IDLE && ready_shown_q && word_valid_i && !word_valid_q && word_index_i == 10'd0;
  assign ingesting = state_q == INGEST && word_valid_i && !words_done_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q        <= IDLE;
      ready_q        <= 1'b0;
      ready_shown_q  <= 1'b0;
      word_valid_q   <= 1'b0;
      round_q        <= 1'b0;
      count_q        <= 11'd0;
      words_done_q   <= 1'b0;
      engine_start_q <= 1'b0;
      rec_valid_q    <= 1'b0;
    end else begin
      ready_q        <= state_q == IDLE && !start && !core_reset_flag_i;
      ready_shown_q  <= ready_q;
      word_valid_q   <= word_valid_i;
      engine_start_q <= 1'b0;
      if (start) begin
        count_q <= 11'd1;
      end else if (ingesting) begin
        count_q <= count_q + 11'd1;
      end
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q      <= INGEST;
            round_q      <= word_round_i;
            words_done_q <= 1'b0;
          end
        end
        INGEST: begin
          if (ingesting && count_q == 11'd2047) begin
            words_done_q <= 1'b1;
          end
          // a missing word ends the round without a record
          if (!word_valid_i && !words_done_q) begin
            state_q <= IDLE;
          end else if (words_done_q && !ingest_busy_i) begin
            state_q        <= TRANSFORM;
            engine_start_q <= 1'b1;
          end
        end
        TRANSFORM: begin
          if (search_done_i) begin
            state_q     <= REPORT;
            rec_valid_q <= 1'b1;
          end
        end
        REPORT: begin
          if (rec_ready_i) begin
            state_q     <= IDLE;
            rec_valid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reference_o         = start || (ingesting && !count_q[10]);
  assign signal_o            = ingesting && count_q[10];
  assign offset_o            = round_q ? offset1_q : offset0_q;
  assign engine_start_o      = engine_start_q;
  assign engine_owns_banks_o = state_q == TRANSFORM;
  assign search_clear_o      = start;
  assign bcast_ready_o       = ready_q;
  assign rec_valid_o         = rec_valid_q;

  // record
  logic        record_clock;
  logic [63:0] record_q;

  clock_gate u_record_gate (
    .clk_i     (clk_i),
    .en_i      (search_done_i),
    .test_en_i (scan_mode_i),
    .clk_o     (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      record_q <= 64'd0;
    end else begin
      record_q <= {part_id_i, round_q, 5'd0, search_fields_i};
    end
  end

  assign rec_data_o = record_q;

endmodule
