`timescale 1ns / 1ps

module latency_tb;

  localparam int SPECTRUM_LIMIT = 4;
  localparam int BUTTERFLY_LIMIT = 6;
  localparam string TWIDDLE_FILE = "tests/cases/acq_weak/twiddle.hex";

  logic        ref_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_data = 8'd0;
  logic        ring_frame = 1'b0;
  logic [7:0]  ring_data_out;
  logic        ring_frame_out;
  logic [7:0]  scan_out;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic        core_clk;

  always #48.875 ref_clk = !ref_clk;
  always #20 ring_clk = !ring_clk;

  acq_engine dut (
    .ref_clk_i     (ref_clk),
    .rf_in_p       (1'b0),
    .rf_in_n       (1'b0),
    .core_rst_ni   (core_rst_n),
    .sample_rst_ni (sample_rst_n),
    .ring_rst_ni   (ring_rst_n),
    .ring_clk_i    (ring_clk),
    .ring_data_i   (ring_data),
    .ring_frame_i  (ring_frame),
    .ring_data_o   (ring_data_out),
    .ring_frame_o  (ring_frame_out),
    .scan_mode_i   (1'b0),
    .scan_en_i     (1'b0),
    .scan_in_i     (8'd0),
    .scan_out_o    (scan_out),
    .trk_valid_o   (trk_valid),
    .trk_data_o    (trk_data),
    .trk_ready_i   (1'b1),
    .core_clk_o    (core_clk)
  );

  // spectrum reads at the ram pins, in broadcast order
  logic [3:0]   spectrum_read;
  logic [35:0]  spectrum_address;
  logic [127:0] spectrum_word;

  assign spectrum_read = {
    dut.u_sig_spec1.u_ram.A_MEN && dut.u_sig_spec1.u_ram.A_REN && !dut.u_sig_spec1.u_ram.A_WEN,
    dut.u_sig_spec0.u_ram.A_MEN && dut.u_sig_spec0.u_ram.A_REN && !dut.u_sig_spec0.u_ram.A_WEN,
    dut.u_ref_spec1.u_ram.A_MEN && dut.u_ref_spec1.u_ram.A_REN && !dut.u_ref_spec1.u_ram.A_WEN,
    dut.u_ref_spec0.u_ram.A_MEN && dut.u_ref_spec0.u_ram.A_REN && !dut.u_ref_spec0.u_ram.A_WEN
  };
  assign spectrum_address = {dut.u_sig_spec1.u_ram.A_ADDR, dut.u_sig_spec0.u_ram.A_ADDR, dut.u_ref_spec1.u_ram.A_ADDR,
                             dut.u_ref_spec0.u_ram.A_ADDR};
  assign spectrum_word = {dut.u_sig_spec1.u_ram.A_DOUT, dut.u_sig_spec0.u_ram.A_DOUT, dut.u_ref_spec1.u_ram.A_DOUT,
                          dut.u_ref_spec0.u_ram.A_DOUT};

  broadcast_latency #(.NAME("u_corr0"), .LIMIT(SPECTRUM_LIMIT)) u_broadcast0 (
    .clk_i     (core_clk),
    .read_i    (spectrum_read),
    .address_i (spectrum_address),
    .data_i    (spectrum_word),
    .valid_i   (dut.u_corr0.word_valid_q),
    .index_i   (dut.u_corr0.word_index_q),
    .word_i    (dut.u_corr0.word_data_q)
  );

  broadcast_latency #(.NAME("u_corr1"), .LIMIT(SPECTRUM_LIMIT)) u_broadcast1 (
    .clk_i     (core_clk),
    .read_i    (spectrum_read),
    .address_i (spectrum_address),
    .data_i    (spectrum_word),
    .valid_i   (dut.u_corr1.word_valid_q),
    .index_i   (dut.u_corr1.word_index_q),
    .word_i    (dut.u_corr1.word_data_q)
  );

  broadcast_latency #(.NAME("u_corr2"), .LIMIT(SPECTRUM_LIMIT)) u_broadcast2 (
    .clk_i     (core_clk),
    .read_i    (spectrum_read),
    .address_i (spectrum_address),
    .data_i    (spectrum_word),
    .valid_i   (dut.u_corr2.word_valid_q),
    .index_i   (dut.u_corr2.word_index_q),
    .word_i    (dut.u_corr2.word_data_q)
  );

  broadcast_latency #(.NAME("u_corr3"), .LIMIT(SPECTRUM_LIMIT)) u_broadcast3 (
    .clk_i     (core_clk),
    .read_i    (spectrum_read),
    .address_i (spectrum_address),
    .data_i    (spectrum_word),
    .valid_i   (dut.u_corr3.word_valid_q),
    .index_i   (dut.u_corr3.word_index_q),
    .word_i    (dut.u_corr3.word_data_q)
  );

  // butterfly banks at the ram pins, port A reads and port B writes
  butterfly_latency #(.NAME("top u_fft"), .LIMIT(BUTTERFLY_LIMIT)) u_butterfly_top (
    .clk_i            (core_clk),
    .busy_i           (dut.u_fft.busy_q),
    .read_i           ({dut.u_fft_bank1.u_ram.A_MEN, dut.u_fft_bank0.u_ram.A_MEN}),
    .read_address0_i  (dut.u_fft_bank0.u_ram.A_ADDR),
    .read_address1_i  (dut.u_fft_bank1.u_ram.A_ADDR),
    .write_i          ({dut.u_fft_bank1.u_ram.B_MEN, dut.u_fft_bank0.u_ram.B_MEN}),
    .write_address0_i (dut.u_fft_bank0.u_ram.B_ADDR),
    .write_address1_i (dut.u_fft_bank1.u_ram.B_ADDR)
  );

  butterfly_latency #(.NAME("u_corr0 u_engine"), .LIMIT(BUTTERFLY_LIMIT)) u_butterfly0 (
    .clk_i            (core_clk),
    .busy_i           (dut.u_corr0.u_engine.busy_q),
    .read_i           ({dut.u_corr0.u_bank1.u_ram.A_MEN, dut.u_corr0.u_bank0.u_ram.A_MEN}),
    .read_address0_i  (dut.u_corr0.u_bank0.u_ram.A_ADDR),
    .read_address1_i  (dut.u_corr0.u_bank1.u_ram.A_ADDR),
    .write_i          ({dut.u_corr0.u_bank1.u_ram.B_MEN, dut.u_corr0.u_bank0.u_ram.B_MEN}),
    .write_address0_i (dut.u_corr0.u_bank0.u_ram.B_ADDR),
    .write_address1_i (dut.u_corr0.u_bank1.u_ram.B_ADDR)
  );

  butterfly_latency #(.NAME("u_corr1 u_engine"), .LIMIT(BUTTERFLY_LIMIT)) u_butterfly1 (
    .clk_i            (core_clk),
    .busy_i           (dut.u_corr1.u_engine.busy_q),
    .read_i           ({dut.u_corr1.u_bank1.u_ram.A_MEN, dut.u_corr1.u_bank0.u_ram.A_MEN}),
    .read_address0_i  (dut.u_corr1.u_bank0.u_ram.A_ADDR),
    .read_address1_i  (dut.u_corr1.u_bank1.u_ram.A_ADDR),
    .write_i          ({dut.u_corr1.u_bank1.u_ram.B_MEN, dut.u_corr1.u_bank0.u_ram.B_MEN}),
    .write_address0_i (dut.u_corr1.u_bank0.u_ram.B_ADDR),
    .write_address1_i (dut.u_corr1.u_bank1.u_ram.B_ADDR)
  );

  butterfly_latency #(.NAME("u_corr2 u_engine"), .LIMIT(BUTTERFLY_LIMIT)) u_butterfly2 (
    .clk_i            (core_clk),
    .busy_i           (dut.u_corr2.u_engine.busy_q),
    .read_i           ({dut.u_corr2.u_bank1.u_ram.A_MEN, dut.u_corr2.u_bank0.u_ram.A_MEN}),
    .read_address0_i  (dut.u_corr2.u_bank0.u_ram.A_ADDR),
    .read_address1_i  (dut.u_corr2.u_bank1.u_ram.A_ADDR),
    .write_i          ({dut.u_corr2.u_bank1.u_ram.B_MEN, dut.u_corr2.u_bank0.u_ram.B_MEN}),
    .write_address0_i (dut.u_corr2.u_bank0.u_ram.B_ADDR),
    .write_address1_i (dut.u_corr2.u_bank1.u_ram.B_ADDR)
  );

  butterfly_latency #(.NAME("u_corr3 u_engine"), .LIMIT(BUTTERFLY_LIMIT)) u_butterfly3 (
    .clk_i            (core_clk),
    .busy_i           (dut.u_corr3.u_engine.busy_q),
    .read_i           ({dut.u_corr3.u_bank1.u_ram.A_MEN, dut.u_corr3.u_bank0.u_ram.A_MEN}),
    .read_address0_i  (dut.u_corr3.u_bank0.u_ram.A_ADDR),
    .read_address1_i  (dut.u_corr3.u_bank1.u_ram.A_ADDR),
    .write_i          ({dut.u_corr3.u_bank1.u_ram.B_MEN, dut.u_corr3.u_bank0.u_ram.B_MEN}),
    .write_address0_i (dut.u_corr3.u_bank0.u_ram.B_ADDR),
    .write_address1_i (dut.u_corr3.u_bank1.u_ram.B_ADDR)
  );

  task automatic ring_write(input logic [2:0] target, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes = '{{1'b1, target, 4'h0}, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    foreach (bytes[index]) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_data  = bytes[index];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_data  = 8'd0;
    repeat (16) @(negedge ring_clk);
  endtask

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  task automatic finish(input string when);
    int errors;
    int spectrum;
    int butterfly;

    errors = u_broadcast0.report() + u_broadcast1.report() + u_broadcast2.report() + u_broadcast3.report();
    errors += u_butterfly_top.report() + u_butterfly0.report() + u_butterfly1.report() + u_butterfly2.report()
            + u_butterfly3.report();
    spectrum = larger(larger(u_broadcast0.longest, u_broadcast1.longest),
                      larger(u_broadcast2.longest, u_broadcast3.longest));
    butterfly = larger(larger(u_butterfly_top.longest, u_butterfly0.longest),
                       larger(larger(u_butterfly1.longest, u_butterfly2.longest), u_butterfly3.longest));
    $display("top spectrum read to partition input register: %0d cycles, limit %0d", spectrum, SPECTRUM_LIMIT);
    $display("butterfly bank read to bank write: %0d cycles, limit %0d", butterfly, BUTTERFLY_LIMIT);
    if (errors == 0)
      $display("latency check: pass, %s", when);
    else
      $display("latency check: FAIL, %0d errors, %s", errors, when);
    $finish;
  endtask

  // one dwell from reset, whose first record leaves after the top's two transforms, the first round's
  // broadcast and the partitions' transforms
  initial begin
    // the top's twiddles are loaded straight into its ram, so that the reference spectrum carries defined
    // words, while the samples stay at zero and the partitions transform unknown words to keep the run short
    $readmemh(TWIDDLE_FILE, dut.u_fft_twiddle.u_ram.i_SRAM_1P_behavioral_bm_bist.memory);
    #200;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_write(3'd4, 8'h01, 32'h0000_012d);
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    wait (dut.pll_lock);
    repeat (8) @(negedge ring_clk);

    // core reset flags cleared, then a start of one dwell
    ring_write(3'd4, 8'h02, 32'h0000_0014);
    ring_write(3'd5, 8'h03, 32'h0000_0004);
    ring_write(3'd4, 8'h03, 32'h0000_0101);
    wait (trk_valid);
    finish("at the first record");
  end

  initial begin
    #400000;
    finish("no record within 400 us");
  end

endmodule
