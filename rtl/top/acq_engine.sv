module acq_engine (
  input  logic        ref_clk_i,
  input  logic        rf_in_p,
  input  logic        rf_in_n,
  input  logic        core_rst_ni,
  input  logic        sample_rst_ni,
  input  logic        ring_rst_ni,
  input  logic        ring_clk_i,
  input  logic [7:0]  ring_data_i,
  input  logic        ring_frame_i,
  output logic [7:0]  ring_data_o,
  output logic        ring_frame_o,
  input  logic        scan_mode_i,
  input  logic        scan_en_i,
  input  logic [7:0]  scan_in_i,
  output logic [7:0]  scan_out_o,
  output logic        trk_valid_o,
  output logic [63:0] trk_data_o,
  input  logic        trk_ready_i,
  output logic        core_clk_o
);

  // front-end macro and test clock muxes
  logic       pll_en;
  logic [7:0] pll_cfg;
  logic       pll_lock;
  logic       rf_core_clk;
  logic       rf_sample_clk;
  logic [3:0] rf_sample_i;
  logic [3:0] rf_sample_q;
  logic       core_clk;
  logic       sample_clk;

  rf_frontend u_rf (
    .ref_clk    (ref_clk_i),
    .rf_in_p    (rf_in_p),
    .rf_in_n    (rf_in_n),
    .pll_cfg    (pll_cfg),
    .pll_en     (pll_en),
    .pll_lock   (pll_lock),
    .core_clk   (rf_core_clk),
    .sample_clk (rf_sample_clk),
    .sample_i   (rf_sample_i),
    .sample_q   (rf_sample_q)
  );

  clock_mux u_core_clock_mux (
    .clk0_i (rf_core_clk),
    .clk1_i (ring_clk_i),
    .sel_i  (scan_mode_i),
    .clk_o  (core_clk)
  );

  clock_mux u_sample_clock_mux (
    .clk0_i (rf_sample_clk),
    .clk1_i (ring_clk_i),
    .sel_i  (scan_mode_i),
    .clk_o  (sample_clk)
  );

  assign core_clk_o = core_clk;

  // resets
  logic core_raw_rst_n;
  logic ring_raw_rst_n;
  logic core_rst_n;
  logic sample_rst_n;
  logic ring_rst_n;
  logic ring_link_rst_n;
  logic core_link_rst_n;
  logic sample_link_rst_n;
  logic core_sample_rst_n;

  acq_reset u_reset (
    .core_clk_i         (core_clk),
    .sample_clk_i       (sample_clk),
    .ring_clk_i         (ring_clk_i),
    .core_rst_ni        (core_rst_ni),
    .sample_rst_ni      (sample_rst_ni),
    .ring_rst_ni        (ring_rst_ni),
    .pll_lock_i         (pll_lock),
    .scan_mode_i        (scan_mode_i),
    .core_raw_rst_no    (core_raw_rst_n),
    .ring_raw_rst_no    (ring_raw_rst_n),
    .core_rst_no        (core_rst_n),
    .sample_rst_no      (sample_rst_n),
    .ring_rst_no        (ring_rst_n),
    .ring_link_rst_no   (ring_link_rst_n),
    .core_link_rst_no   (core_link_rst_n),
    .sample_link_rst_no (sample_link_rst_n),
    .core_sample_rst_no (core_sample_rst_n)
  );

  // samples
  logic       sample_valid;
  logic [4:0] sample_i;
  logic [4:0] sample_q;
  logic       sample_up;

  sample_capture u_sample (
    .sample_clk_i       (sample_clk),
    .sample_rst_ni      (sample_rst_n),
    .sample_link_rst_ni (sample_link_rst_n),
    .sample_i_i         (rf_sample_i),
    .sample_q_i         (rf_sample_q),
    .core_clk_i         (core_clk),
    .core_link_rst_ni   (core_sample_rst_n),
    .valid_o            (sample_valid),
    .data_i_o           (sample_i),
    .data_q_o           (sample_q),
    .link_up_o          (sample_up)
  );

  // ring node and core settings
  logic [7:0]  node_data;
  logic        node_frame;
  logic [7:0]  corr_ring_data [5];
  logic        corr_ring_frame [5];
  logic        running;
  logic        settings_valid;
  logic [47:0] settings_word;
  logic        settings_accept;

  top_ring_node u_node (
    .ring_clk_i       (ring_clk_i),
    .ring_rst_ni      (ring_rst_n),
    .ring_link_rst_ni (ring_link_rst_n),
    .core_clk_i       (core_clk),
    .core_link_rst_ni (core_link_rst_n),
    .scan_mode_i      (scan_mode_i),
    .ring_data_i      (ring_data_i),
    .ring_frame_i     (ring_frame_i),
    .node_data_o      (node_data),
    .node_frame_o     (node_frame),
    .return_data_i    (corr_ring_data[4]),
    .return_frame_i   (corr_ring_frame[4]),
    .ring_data_o      (ring_data_o),
    .ring_frame_o     (ring_frame_o),
    .pll_lock_i       (pll_lock),
    .pll_en_o         (pll_en),
    .pll_cfg_o        (pll_cfg),
    .running_i        (running),
    .core_valid_o     (settings_valid),
    .core_word_o      (settings_word),
    .core_accept_i    (settings_accept)
  );

  assign corr_ring_data[0]  = node_data;
  assign corr_ring_frame[0] = node_frame;

  logic        start;
  logic        stop;
  logic [7:0]  dwells;
  logic [23:0] seed_x1a;
  logic [23:0] seed_x1b;
  logic [23:0] seed_x2a;
  logic [23:0] seed_x2b;
  logic [31:0] seed_epoch;
  logic        ring_tw_we;
  logic [7:0]  ring_tw_addr;
  logic [31:0] ring_tw_data;
  logic        all_ready;

  core_settings u_settings (
    .clk_i          (core_clk),
    .rst_ni         (core_rst_n),
    .valid_i        (settings_valid),
    .word_i         (settings_word),
    .accept_o       (settings_accept),
    .idle_i         (!running),
    .ready_i        (all_ready),
    .start_o        (start),
    .stop_o         (stop),
    .dwells_o       (dwells),
    .seed_x1a_o     (seed_x1a),
    .seed_x1b_o     (seed_x1b),
    .seed_x2a_o     (seed_x2a),
    .seed_x2b_o     (seed_x2b),
    .seed_epoch_o   (seed_epoch),
    .twiddle_we_o   (ring_tw_we),
    .twiddle_addr_o (ring_tw_addr),
    .twiddle_data_o (ring_tw_data)
  );

  // reference generator and sequencer
  logic        gen_load;
  logic        gen_step;
  logic        chip;
  logic        load_we0;
  logic        load_we1;
  logic [8:0]  load_addr;
  logic [31:0] load_data;
  logic        fft_start;
  logic [3:0]  fft_first_stage;
  logic [9:0]  fft_halve;
  logic        fft_busy;
  logic        fft_out_valid;
  logic [8:0]  fft_out_index;
  logic [31:0] fft_out_a;
  logic [31:0] fft_out_b;
  logic        sig_we;
  logic        ref_we;
  logic        pair_free;
  logic        claim;
  logic        dwell_done;
  logic [4:0]  dwell_slot;
  logic        rounds_busy;

  pcode_gen u_pcode (
    .clk_i        (core_clk),
    .rst_ni       (core_rst_n),
    .load_i       (gen_load),
    .step_i       (gen_step),
    .seed_x1a_i   (seed_x1a),
    .seed_x1b_i   (seed_x1b),
    .seed_x2a_i   (seed_x2a),
    .seed_x2b_i   (seed_x2b),
    .seed_epoch_i (seed_epoch),
    .chip_o       (chip)
  );

  slot_sequencer u_sequencer (
    .clk_i             (core_clk),
    .rst_ni            (core_rst_n),
    .start_i           (start),
    .stop_i            (stop),
    .dwells_i          (dwells),
    .sample_valid_i    (sample_valid),
    .sample_i_i        (sample_i),
    .sample_q_i        (sample_q),
    .sample_up_i       (sample_up),
    .gen_load_o        (gen_load),
    .gen_step_o        (gen_step),
    .chip_i            (chip),
    .load_we0_o        (load_we0),
    .load_we1_o        (load_we1),
    .load_addr_o       (load_addr),
    .load_data_o       (load_data),
    .fft_start_o       (fft_start),
    .fft_first_stage_o (fft_first_stage),
    .fft_halve_o       (fft_halve),
    .fft_busy_i        (fft_busy),
    .fft_out_valid_i   (fft_out_valid),
    .sig_we_o          (sig_we),
    .ref_we_o          (ref_we),
    .pair_free_i       (pair_free),
    .claim_o           (claim),
    .dwell_done_o      (dwell_done),
    .dwell_slot_o      (dwell_slot),
    .rounds_busy_i     (rounds_busy),
    .running_o         (running)
  );

  // forward transforms
  logic        bank_rd_en;
  logic [8:0]  bank0_rd_addr;
  logic [8:0]  bank1_rd_addr;
  logic [31:0] bank0_rd_data;
  logic [31:0] bank1_rd_data;
  logic        engine_wr_en;
  logic [8:0]  engine_wr_addr0;
  logic [8:0]  engine_wr_addr1;
  logic [31:0] engine_wr_data0;
  logic [31:0] engine_wr_data1;
  logic        engine_tw_en;
  logic [7:0]  engine_tw_addr;
  logic [31:0] twiddle_rd_data;
  logic        bank0_wr_en;
  logic [8:0]  bank0_wr_addr;
  logic [31:0] bank0_wr_data;
  logic        bank1_wr_en;
  logic [8:0]  bank1_wr_addr;
  logic [31:0] bank1_wr_data;
  logic        twiddle_en;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wr_data;

  fft_engine u_fft (
    .clk_i         (core_clk),
    .rst_ni        (core_rst_n),
    .start_i       (fft_start),
    .first_stage_i (fft_first_stage),
    .halve_i       (fft_halve),
    .busy_o        (fft_busy),
    .rd_en_o       (bank_rd_en),
    .rd_addr0_o    (bank0_rd_addr),
    .rd_addr1_o    (bank1_rd_addr),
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
    .out_valid_o   (fft_out_valid),
    .out_index_o   (fft_out_index),
    .out_a_o       (fft_out_a),
    .out_b_o       (fft_out_b)
  );

  fft_port_mux u_port_mux (
    .engine_wr_en_i    (engine_wr_en),
    .engine_wr_addr0_i (engine_wr_addr0),
    .engine_wr_addr1_i (engine_wr_addr1),
    .engine_wr_data0_i (engine_wr_data0),
    .engine_wr_data1_i (engine_wr_data1),
    .load_we0_i        (load_we0),
    .load_we1_i        (load_we1),
    .load_addr_i       (load_addr),
    .load_data_i       (load_data),
    .bank0_wr_en_o     (bank0_wr_en),
    .bank0_wr_addr_o   (bank0_wr_addr),
    .bank0_wr_data_o   (bank0_wr_data),
    .bank1_wr_en_o     (bank1_wr_en),
    .bank1_wr_addr_o   (bank1_wr_addr),
    .bank1_wr_data_o   (bank1_wr_data),
    .engine_tw_en_i    (engine_tw_en),
    .engine_tw_addr_i  (engine_tw_addr),
    .ring_tw_we_i      (ring_tw_we),
    .ring_tw_addr_i    (ring_tw_addr),
    .ring_tw_data_i    (ring_tw_data),
    .twiddle_en_o      (twiddle_en),
    .twiddle_we_o      (twiddle_we),
    .twiddle_addr_o    (twiddle_addr),
    .twiddle_data_o    (twiddle_wr_data)
  );

  sram_2p_512x32 u_fft_bank0 (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .rd_en_i     (bank_rd_en),
    .rd_addr_i   (bank0_rd_addr),
    .rd_data_o   (bank0_rd_data),
    .wr_en_i     (bank0_wr_en),
    .wr_addr_i   (bank0_wr_addr),
    .wr_data_i   (bank0_wr_data)
  );

  sram_2p_512x32 u_fft_bank1 (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .rd_en_i     (bank_rd_en),
    .rd_addr_i   (bank1_rd_addr),
    .rd_data_o   (bank1_rd_data),
    .wr_en_i     (bank1_wr_en),
    .wr_addr_i   (bank1_wr_addr),
    .wr_data_i   (bank1_wr_data)
  );

  sram_1p_256x32 u_fft_twiddle (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .en_i        (twiddle_en),
    .we_i        (twiddle_we),
    .addr_i      (twiddle_addr),
    .wr_data_i   (twiddle_wr_data),
    .rd_data_o   (twiddle_rd_data)
  );

  // spectrum pairs
  logic        read;
  logic [10:0] read_index;
  logic        read_round;
  logic        ref_en0;
  logic        ref_en1;
  logic        ref_spec_we;
  logic [8:0]  ref_addr;
  logic [31:0] ref_wr_data0;
  logic [31:0] ref_wr_data1;
  logic [31:0] ref_rd_data0;
  logic [31:0] ref_rd_data1;
  logic        sig_en0;
  logic        sig_en1;
  logic        sig_spec_we;
  logic [8:0]  sig_addr;
  logic [31:0] sig_wr_data0;
  logic [31:0] sig_wr_data1;
  logic [31:0] sig_rd_data0;
  logic [31:0] sig_rd_data1;

  spectrum_port u_ref_port (
    .clk_i         (core_clk),
    .rst_ni        (core_rst_n),
    .write_i       (ref_we),
    .write_index_i (fft_out_index),
    .write_low_i   (fft_out_a),
    .write_high_i  (fft_out_b),
    .read_i        (read && !read_index[10]),
    .read_high_i   (read_index[9]),
    .read_addr_i   (read_index[8:0]),
    .en0_o         (ref_en0),
    .en1_o         (ref_en1),
    .we_o          (ref_spec_we),
    .addr_o        (ref_addr),
    .wr_data0_o    (ref_wr_data0),
    .wr_data1_o    (ref_wr_data1)
  );

  spectrum_port u_sig_port (
    .clk_i         (core_clk),
    .rst_ni        (core_rst_n),
    .write_i       (sig_we),
    .write_index_i (fft_out_index),
    .write_low_i   (fft_out_a),
    .write_high_i  (fft_out_b),
    .read_i        (read && read_index[10]),
    .read_high_i   (read_index[9]),
    .read_addr_i   (read_index[8:0]),
    .en0_o         (sig_en0),
    .en1_o         (sig_en1),
    .we_o          (sig_spec_we),
    .addr_o        (sig_addr),
    .wr_data0_o    (sig_wr_data0),
    .wr_data1_o    (sig_wr_data1)
  );

  sram_1p_512x32 u_ref_spec0 (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .en_i        (ref_en0),
    .we_i        (ref_spec_we),
    .addr_i      (ref_addr),
    .wr_data_i   (ref_wr_data0),
    .rd_data_o   (ref_rd_data0)
  );

  sram_1p_512x32 u_ref_spec1 (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .en_i        (ref_en1),
    .we_i        (ref_spec_we),
    .addr_i      (ref_addr),
    .wr_data_i   (ref_wr_data1),
    .rd_data_o   (ref_rd_data1)
  );

  sram_1p_512x32 u_sig_spec0 (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .en_i        (sig_en0),
    .we_i        (sig_spec_we),
    .addr_i      (sig_addr),
    .wr_data_i   (sig_wr_data0),
    .rd_data_o   (sig_rd_data0)
  );

  sram_1p_512x32 u_sig_spec1 (
    .clk_i       (core_clk),
    .scan_mode_i (scan_mode_i),
    .en_i        (sig_en1),
    .we_i        (sig_spec_we),
    .addr_i      (sig_addr),
    .wr_data_i   (sig_wr_data1),
    .rd_data_o   (sig_rd_data1)
  );

  // rounds and broadcast
  logic         round_start;
  logic [4:0]   round_slot;
  logic         records_busy;
  logic [3:0]   bcast_ready;
  logic [3:0]   bcast_valid;
  logic [3:0]   bcast_round;
  logic [39:0]  bcast_index;
  logic [127:0] bcast_data;

  round_control u_rounds (
    .clk_i          (core_clk),
    .rst_ni         (core_rst_n),
    .start_i        (start),
    .stop_i         (stop),
    .claim_i        (claim),
    .dwell_done_i   (dwell_done),
    .dwell_slot_i   (dwell_slot),
    .bcast_ready_i  (bcast_ready),
    .records_busy_i (records_busy),
    .pair_free_o    (pair_free),
    .all_ready_o    (all_ready),
    .read_o         (read),
    .read_index_o   (read_index),
    .read_round_o   (read_round),
    .round_start_o  (round_start),
    .round_slot_o   (round_slot),
    .busy_o         (rounds_busy)
  );

  bcast_fanout u_bcast (
    .clk_i         (core_clk),
    .rst_ni        (core_rst_n),
    .read_i        (read),
    .read_index_i  (read_index),
    .read_round_i  (read_round),
    .ref0_data_i   (ref_rd_data0),
    .ref1_data_i   (ref_rd_data1),
    .sig0_data_i   (sig_rd_data0),
    .sig1_data_i   (sig_rd_data1),
    .bcast_valid_o (bcast_valid),
    .bcast_round_o (bcast_round),
    .bcast_index_o (bcast_index),
    .bcast_data_o  (bcast_data)
  );

  // records
  logic [3:0]   rec_valid;
  logic [255:0] rec_data;
  logic [3:0]   rec_ready;

  record_forward u_records (
    .clk_i         (core_clk),
    .rst_ni        (core_rst_n),
    .round_start_i (round_start),
    .round_slot_i  (round_slot),
    .rec_valid_i   (rec_valid),
    .rec_data_i    (rec_data),
    .rec_ready_o   (rec_ready),
    .trk_valid_o   (trk_valid_o),
    .trk_data_o    (trk_data_o),
    .trk_ready_i   (trk_ready_i),
    .busy_o        (records_busy)
  );

  // partitions, each one's four scan chains in series on one top chain
  logic [3:0] corr_scan_in [4];
  logic [3:0] corr_scan_out [4];

  acq_corr u_corr0 (
    .core_clk_i    (core_clk),
    .core_rst_ni   (core_raw_rst_n),
    .ring_clk_i    (ring_clk_i),
    .ring_rst_ni   (ring_raw_rst_n),
    .part_id_i     (2'd0),
    .bcast_valid_i (bcast_valid[0]),
    .bcast_round_i (bcast_round[0]),
    .bcast_index_i (bcast_index[9:0]),
    .bcast_data_i  (bcast_data[31:0]),
    .bcast_ready_o (bcast_ready[0]),
    .rec_valid_o   (rec_valid[0]),
    .rec_data_o    (rec_data[63:0]),
    .rec_ready_i   (rec_ready[0]),
    .ring_data_i   (corr_ring_data[0]),
    .ring_frame_i  (corr_ring_frame[0]),
    .ring_data_o   (corr_ring_data[1]),
    .ring_frame_o  (corr_ring_frame[1]),
    .scan_mode_i   (scan_mode_i),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (corr_scan_in[0]),
    .scan_out_o    (corr_scan_out[0])
  );

  acq_corr u_corr1 (
    .core_clk_i    (core_clk),
    .core_rst_ni   (core_raw_rst_n),
    .ring_clk_i    (ring_clk_i),
    .ring_rst_ni   (ring_raw_rst_n),
    .part_id_i     (2'd1),
    .bcast_valid_i (bcast_valid[1]),
    .bcast_round_i (bcast_round[1]),
    .bcast_index_i (bcast_index[19:10]),
    .bcast_data_i  (bcast_data[63:32]),
    .bcast_ready_o (bcast_ready[1]),
    .rec_valid_o   (rec_valid[1]),
    .rec_data_o    (rec_data[127:64]),
    .rec_ready_i   (rec_ready[1]),
    .ring_data_i   (corr_ring_data[1]),
    .ring_frame_i  (corr_ring_frame[1]),
    .ring_data_o   (corr_ring_data[2]),
    .ring_frame_o  (corr_ring_frame[2]),
    .scan_mode_i   (scan_mode_i),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (corr_scan_in[1]),
    .scan_out_o    (corr_scan_out[1])
  );

  acq_corr u_corr2 (
    .core_clk_i    (core_clk),
    .core_rst_ni   (core_raw_rst_n),
    .ring_clk_i    (ring_clk_i),
    .ring_rst_ni   (ring_raw_rst_n),
    .part_id_i     (2'd2),
    .bcast_valid_i (bcast_valid[2]),
    .bcast_round_i (bcast_round[2]),
    .bcast_index_i (bcast_index[29:20]),
    .bcast_data_i  (bcast_data[95:64]),
    .bcast_ready_o (bcast_ready[2]),
    .rec_valid_o   (rec_valid[2]),
    .rec_data_o    (rec_data[191:128]),
    .rec_ready_i   (rec_ready[2]),
    .ring_data_i   (corr_ring_data[2]),
    .ring_frame_i  (corr_ring_frame[2]),
    .ring_data_o   (corr_ring_data[3]),
    .ring_frame_o  (corr_ring_frame[3]),
    .scan_mode_i   (scan_mode_i),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (corr_scan_in[2]),
    .scan_out_o    (corr_scan_out[2])
  );

  acq_corr u_corr3 (
    .core_clk_i    (core_clk),
    .core_rst_ni   (core_raw_rst_n),
    .ring_clk_i    (ring_clk_i),
    .ring_rst_ni   (ring_raw_rst_n),
    .part_id_i     (2'd3),
    .bcast_valid_i (bcast_valid[3]),
    .bcast_round_i (bcast_round[3]),
    .bcast_index_i (bcast_index[39:30]),
    .bcast_data_i  (bcast_data[127:96]),
    .bcast_ready_o (bcast_ready[3]),
    .rec_valid_o   (rec_valid[3]),
    .rec_data_o    (rec_data[255:192]),
    .rec_ready_i   (rec_ready[3]),
    .ring_data_i   (corr_ring_data[3]),
    .ring_frame_i  (corr_ring_frame[3]),
    .ring_data_o   (corr_ring_data[4]),
    .ring_frame_o  (corr_ring_frame[4]),
    .scan_mode_i   (scan_mode_i),
    .scan_en_i     (scan_en_i),
    .scan_in_i     (corr_scan_in[3]),
    .scan_out_o    (corr_scan_out[3])
  );

  // each partition's chains run in series, and every link passes from the partition's core tree to its ring tree,
  // so it waits in a lockup latch on the core clock
  for (genvar p = 0; p < 4; p++) begin : g_scan
    for (genvar link = 0; link < 3; link++) begin : g_link
      lockup_latch u_scan_lockup (
        .clk_i (core_clk),
        .d_i   (corr_scan_out[p][link]),
        .q_o   (corr_scan_in[p][link + 1])
      );
    end
    assign corr_scan_in[p][0] = scan_in_i[4 + p];
    assign scan_out_o[4 + p]  = corr_scan_out[p][3];
  end

  // the top's own chains are stitched at scan insertion
  assign scan_out_o[3:0] = 4'd0;

endmodule
