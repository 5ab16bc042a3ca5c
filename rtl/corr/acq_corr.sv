module acq_corr (
  input  logic        core_clk_i,
  input  logic        core_rst_ni,
  input  logic        ring_clk_i,
  input  logic        ring_rst_ni,
  input  logic [1:0]  part_id_i,
  input  logic        bcast_valid_i,
  input  logic        bcast_round_i,
  input  logic [9:0]  bcast_index_i,
  input  logic [31:0] bcast_data_i,
  output logic        bcast_ready_o,
  output logic        rec_valid_o,
  output logic [63:0] rec_data_o,
  input  logic        rec_ready_i,
  input  logic [7:0]  ring_data_i,
  input  logic        ring_frame_i,
  output logic [7:0]  ring_data_o,
  output logic        ring_frame_o,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
  input  logic [3:0]  scan_in_i,
  output logic [3:0]  scan_out_o
);

  // the correlation transform halves in stages 1, 3, 5, 7 and 9
  localparam logic [9:0] HALVE_STAGES = 10'b10_1010_1010;

  // resets
  logic core_rst_n;
  logic ring_rst_n;
  logic core_crossing_rst_n;
  logic ring_crossing_rst_n;
  logic either_rst_n;

  assign either_rst_n = core_rst_ni & ring_rst_ni;

  reset_sync u_core_reset (
    .clk_i       (core_clk_i),
    .arst_ni     (core_rst_ni),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (core_rst_ni),
    .rst_no      (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk_i       (ring_clk_i),
    .arst_ni     (ring_rst_ni),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (ring_rst_ni),
    .rst_no      (ring_rst_n)
  );

  // each end of the crossing takes the other domain's reset on its own edges
  link_reset_sync u_core_crossing_reset (
    .clk_i       (core_clk_i),
    .rst_ni      (core_rst_ni),
    .link_rst_ni (either_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (core_rst_ni),
    .rst_no      (core_crossing_rst_n)
  );

  link_reset_sync u_ring_crossing_reset (
    .clk_i       (ring_clk_i),
    .rst_ni      (ring_rst_ni),
    .link_rst_ni (either_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (ring_rst_ni),
    .rst_no      (ring_crossing_rst_n)
  );

  // input registers
  logic        word_valid_q;
  logic        word_round_q;
  logic [9:0]  word_index_q;
  logic [31:0] word_data_q;
  logic        rec_ready_q;
  logic [1:0]  core_part_id_q;
  logic [1:0]  ring_part_id_q;

  always_ff @(posedge core_clk_i or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid_q   <= 1'b0;
      rec_ready_q    <= 1'b0;
      core_part_id_q <= 2'd0;
    end else begin
      word_valid_q   <= bcast_valid_i;
      rec_ready_q    <= rec_ready_i;
      core_part_id_q <= part_id_i;
    end
  end

  always_ff @(posedge core_clk_i) begin
    word_round_q <= bcast_round_i;
    word_index_q <= bcast_index_i;
    word_data_q  <= bcast_data_i;
  end

  always_ff @(posedge ring_clk_i or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_part_id_q <= 2'd0;
    end else begin
      ring_part_id_q <= part_id_i;
    end
  end

  // ring node and the crossing of its settings
  logic        ring_core_reset_flag;
  logic        core_reset_flag;
  logic        setting_valid;
  logic [41:0] setting_word;
  logic        setting_accept;

  corr_ring_node u_ring_node (
    .ring_clk_i           (ring_clk_i),
    .ring_rst_ni          (ring_rst_n),
    .ring_crossing_rst_ni (ring_crossing_rst_n),
    .part_id_i            (ring_part_id_q),
    .ring_data_i          (ring_data_i),
    .ring_frame_i         (ring_frame_i),
    .ring_data_o          (ring_data_o),
    .ring_frame_o         (ring_frame_o),
    .core_reset_flag_o    (ring_core_reset_flag),
    .core_clk_i           (core_clk_i),
    .core_crossing_rst_ni (core_crossing_rst_n),
    .core_valid_o         (setting_valid),
    .core_word_o          (setting_word),
    .core_accept_i        (setting_accept)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_flag_sync (
    .clk_i  (core_clk_i),
    .rst_ni (core_rst_n),
    .d_i    (ring_core_reset_flag),
    .q_o    (core_reset_flag)
  );

  // round control
  logic        reference;
  logic        signal;
  logic [9:0]  offset;
  logic        ingest_busy;
  logic        engine_start;
  logic        engine_owns_banks;
  logic        search_clear;
  logic        search_done;
  logic [55:0] search_fields;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_data;

  corr_control u_control (
    .clk_i               (core_clk_i),
    .rst_ni              (core_rst_n),
    .scan_mode_i         (scan_mode_i),
    .part_id_i           (core_part_id_q),
    .word_valid_i        (word_valid_q),
    .word_round_i        (word_round_q),
    .word_index_i        (word_index_q),
    .core_reset_flag_i   (core_reset_flag),
    .setting_valid_i     (setting_valid),
    .setting_word_i      (setting_word),
    .setting_accept_o    (setting_accept),
    .reference_o         (reference),
    .signal_o            (signal),
    .offset_o            (offset),
    .ingest_busy_i       (ingest_busy),
    .engine_start_o      (engine_start),
    .engine_owns_banks_o (engine_owns_banks),
    .search_clear_o      (search_clear),
    .search_done_i       (search_done),
    .search_fields_i     (search_fields),
    .twiddle_write_o     (twiddle_write),
    .twiddle_address_o   (twiddle_address),
    .twiddle_data_o      (twiddle_data),
    .bcast_ready_o       (bcast_ready_o),
    .rec_valid_o         (rec_valid_o),
    .rec_data_o          (rec_data_o),
    .rec_ready_i         (rec_ready_q)
  );

  // broadcast ingest
  logic        ingest_rd_en0;
  logic        ingest_rd_en1;
  logic [8:0]  ingest_rd_addr;
  logic        ingest_wr_en0;
  logic        ingest_wr_en1;
  logic [8:0]  ingest_wr_addr;
  logic [31:0] ingest_wr_data;
  logic [31:0] bank0_rd_data;
  logic [31:0] bank1_rd_data;

  corr_ingest u_ingest (
    .clk_i       (core_clk_i),
    .rst_ni      (core_rst_n),
    .reference_i (reference),
    .signal_i    (signal),
    .index_i     (word_index_q),
    .data_i      (word_data_q),
    .offset_i    (offset),
    .busy_o      (ingest_busy),
    .rd_en0_o    (ingest_rd_en0),
    .rd_en1_o    (ingest_rd_en1),
    .rd_addr_o   (ingest_rd_addr),
    .rd_data0_i  (bank0_rd_data),
    .rd_data1_i  (bank1_rd_data),
    .wr_en0_o    (ingest_wr_en0),
    .wr_en1_o    (ingest_wr_en1),
    .wr_addr_o   (ingest_wr_addr),
    .wr_data_o   (ingest_wr_data)
  );

  // correlation transform
  logic        engine_busy_unused;
  logic        engine_rd_en;
  logic [8:0]  engine_rd_addr0;
  logic [8:0]  engine_rd_addr1;
  logic        engine_wr_en;
  logic [8:0]  engine_wr_addr0;
  logic [8:0]  engine_wr_addr1;
  logic [31:0] engine_wr_data0;
  logic [31:0] engine_wr_data1;
  logic        engine_tw_en;
  logic [7:0]  engine_tw_addr;
  logic [31:0] twiddle_rd_data;
  logic        lag_valid;
  logic [8:0]  lag_index;
  logic [31:0] lag_word;
  logic [31:0] upper_half_unused;

  fft_engine u_engine (
    .clk_i         (core_clk_i),
    .rst_ni        (core_rst_n),
    .start_i       (engine_start),
    .first_stage_i (4'd0),
    .halve_i       (HALVE_STAGES),
    .busy_o        (engine_busy_unused),
    .rd_en_o       (engine_rd_en),
    .rd_addr0_o    (engine_rd_addr0),
    .rd_addr1_o    (engine_rd_addr1),
    .rd_data0_i    (bank0_rd_data),
    .rd_data1_i    (bank1_rd_data),
    .wr_en_o       (engine_wr_en),
    .wr_addr0_o    (engine_wr_addr0),
    .wr_addr1_o    (engine_wr_addr1),
    .wr_data0_o    (engine_wr_data0),
    .wr_data1_o    (engine_wr_data1),
    .tw_en_o       (engine_tw_en),
    .tw_addr_o     (engine_tw_addr),
    .tw_data_i     (twiddle_rd_data),
    .out_valid_o   (lag_valid),
    .out_index_o   (lag_index),
    .out_a_o       (lag_word),
    .out_b_o       (upper_half_unused)
  );

  // squares, peaks and power sum
  corr_search u_search (
    .clk_i    (core_clk_i),
    .rst_ni   (core_rst_n),
    .clear_i  (search_clear),
    .valid_i  (lag_valid),
    .index_i  (lag_index),
    .data_i   (lag_word),
    .done_o   (search_done),
    .fields_o (search_fields)
  );

  // memories
  sram_2p_512x32 u_bank0 (
    .clk_i       (core_clk_i),
    .scan_mode_i (scan_mode_i),
    .rd_en_i     (engine_owns_banks ? engine_rd_en : ingest_rd_en0),
    .rd_addr_i   (engine_owns_banks ? engine_rd_addr0 : ingest_rd_addr),
    .rd_data_o   (bank0_rd_data),
    .wr_en_i     (engine_owns_banks ? engine_wr_en : ingest_wr_en0),
    .wr_addr_i   (engine_owns_banks ? engine_wr_addr0 : ingest_wr_addr),
    .wr_data_i   (engine_owns_banks ? engine_wr_data0 : ingest_wr_data)
  );

  sram_2p_512x32 u_bank1 (
    .clk_i       (core_clk_i),
    .scan_mode_i (scan_mode_i),
    .rd_en_i     (engine_owns_banks ? engine_rd_en : ingest_rd_en1),
    .rd_addr_i   (engine_owns_banks ? engine_rd_addr1 : ingest_rd_addr),
    .rd_data_o   (bank1_rd_data),
    .wr_en_i     (engine_owns_banks ? engine_wr_en : ingest_wr_en1),
    .wr_addr_i   (engine_owns_banks ? engine_wr_addr1 : ingest_wr_addr),
    .wr_data_i   (engine_owns_banks ? engine_wr_data1 : ingest_wr_data)
  );

  sram_1p_256x32 u_twiddle (
    .clk_i       (core_clk_i),
    .scan_mode_i (scan_mode_i),
    .en_i        (twiddle_write || engine_tw_en),
    .we_i        (twiddle_write),
    .addr_i      (twiddle_write ? twiddle_address : engine_tw_addr),
    .wr_data_i   (twiddle_data),
    .rd_data_o   (twiddle_rd_data)
  );

  // scan chains are stitched by the flow
  logic [4:0] scan_unused;

  assign scan_unused = {scan_en_i, scan_in_i};
  assign scan_out_o  = 4'd0;

endmodule
