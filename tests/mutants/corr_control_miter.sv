module corr_control_miter (
  input logic        clk_i,
  input logic        rst_ni,
  input logic        scan_mode_i,
  input logic [1:0]  part_id_i,
  input logic        word_valid_i,
  input logic        word_round_i,
  input logic [9:0]  word_index_i,
  input logic        core_reset_flag_i,
  input logic        setting_valid_i,
  input logic [41:0] setting_word_i,
  input logic        ingest_busy_i,
  input logic        search_done_i,
  input logic [55:0] search_fields_i,
  input logic        rec_ready_i
);

  localparam int OUTPUTS = 1 + 1 + 1 + 10 + 1 + 1 + 1 + 1 + 8 + 32 + 1 + 1 + 64;

  logic [OUTPUTS-1:0] original;
  logic [OUTPUTS-1:0] mutant;

  corr_control u_original (
    .clk_i               (clk_i),
    .rst_ni              (rst_ni),
    .scan_mode_i         (scan_mode_i),
    .part_id_i           (part_id_i),
    .word_valid_i        (word_valid_i),
    .word_round_i        (word_round_i),
    .word_index_i        (word_index_i),
    .core_reset_flag_i   (core_reset_flag_i),
    .setting_valid_i     (setting_valid_i),
    .setting_word_i      (setting_word_i),
    .setting_accept_o    (original[0]),
    .reference_o         (original[1]),
    .signal_o            (original[2]),
    .offset_o            (original[12:3]),
    .ingest_busy_i       (ingest_busy_i),
    .engine_start_o      (original[13]),
    .engine_owns_banks_o (original[14]),
    .search_clear_o      (original[15]),
    .search_done_i       (search_done_i),
    .search_fields_i     (search_fields_i),
    .twiddle_write_o     (original[16]),
    .twiddle_address_o   (original[24:17]),
    .twiddle_data_o      (original[56:25]),
    .bcast_ready_o       (original[57]),
    .rec_valid_o         (original[58]),
    .rec_data_o          (original[122:59]),
    .rec_ready_i         (rec_ready_i)
  );

  corr_control_mutant u_mutant (
    .clk_i               (clk_i),
    .rst_ni              (rst_ni),
    .scan_mode_i         (scan_mode_i),
    .part_id_i           (part_id_i),
    .word_valid_i        (word_valid_i),
    .word_round_i        (word_round_i),
    .word_index_i        (word_index_i),
    .core_reset_flag_i   (core_reset_flag_i),
    .setting_valid_i     (setting_valid_i),
    .setting_word_i      (setting_word_i),
    .setting_accept_o    (mutant[0]),
    .reference_o         (mutant[1]),
    .signal_o            (mutant[2]),
    .offset_o            (mutant[12:3]),
    .ingest_busy_i       (ingest_busy_i),
    .engine_start_o      (mutant[13]),
    .engine_owns_banks_o (mutant[14]),
    .search_clear_o      (mutant[15]),
    .search_done_i       (search_done_i),
    .search_fields_i     (search_fields_i),
    .twiddle_write_o     (mutant[16]),
    .twiddle_address_o   (mutant[24:17]),
    .twiddle_data_o      (mutant[56:25]),
    .bcast_ready_o       (mutant[57]),
    .rec_valid_o         (mutant[58]),
    .rec_data_o          (mutant[122:59]),
    .rec_ready_i         (rec_ready_i)
  );

  // both copies start in reset, from any state, and must then agree in every cycle
  // the twiddle write registers have no reset, so their strobe is compared from the second edge on, and their
  // address and data while the strobe is high
  logic [1:0] edges_q = 2'd0;

  initial begin
    assume (!rst_ni);
  end

  always @(posedge clk_i) begin
    if (edges_q != 2'd2) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  always @(*) begin
    assert (original[15:0] == mutant[15:0]);
    assert (original[OUTPUTS-1:57] == mutant[OUTPUTS-1:57]);
    if (edges_q == 2'd2) begin
      assert (original[16] == mutant[16]);
      if (original[16]) begin
        assert (original[56:17] == mutant[56:17]);
      end
    end
  end

endmodule
