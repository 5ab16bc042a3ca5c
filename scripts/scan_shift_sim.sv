module scan_shift_sim;

`ifdef TOP_LEVEL
  localparam int Chains = 8;
`else
  localparam int Chains = 4;
`endif
  localparam int PatternBits = 256;
  localparam time Period = 40ns;

  logic             clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  int               length [Chains];
  int               longest = 0;
  bit               pattern [Chains][];
  int               errors [Chains];
  int               failed = 0;

`ifdef TOP_LEVEL
  // every clock tree of the top runs from ring_clk_i through the test clock muxes
  acq_engine dut (
    .ref_clk_i     (1'b0),
    .rf_in_p       (1'b0),
    .rf_in_n       (1'b0),
    .core_rst_ni   (1'b1),
    .sample_rst_ni (1'b1),
    .ring_rst_ni   (1'b1),
    .ring_clk_i    (clock),
    .ring_data_i   (8'd0),
    .ring_frame_i  (1'b0),
    .ring_data_o   (),
    .ring_frame_o  (),
    .scan_mode_i   (1'b1),
    .scan_en_i     (1'b1),
    .scan_in_i     (scan_in),
    .scan_out_o    (scan_out),
    .trk_valid_o   (),
    .trk_data_o    (),
    .trk_ready_i   (1'b0),
    .core_clk_o    ()
  );
`else
  acq_corr dut (
    .core_clk_i    (clock),
    .core_rst_ni   (1'b1),
    .ring_clk_i    (clock),
    .ring_rst_ni   (1'b1),
    .part_id_i     (2'd0),
    .bcast_valid_i (1'b0),
    .bcast_round_i (1'b0),
    .bcast_index_i (10'd0),
    .bcast_data_i  (32'd0),
    .bcast_ready_o (),
    .rec_valid_o   (),
    .rec_data_o    (),
    .rec_ready_i   (1'b0),
    .ring_data_i   (8'd0),
    .ring_frame_i  (1'b0),
    .ring_data_o   (),
    .ring_frame_o  (),
    .scan_mode_i   (1'b1),
    .scan_en_i     (1'b1),
    .scan_in_i     (scan_in),
    .scan_out_o    (scan_out)
  );
`endif

  always #(Period / 2) clock = ~clock;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      pattern[chain] = new[length[chain] + PatternBits];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      errors[chain] = 0;
    end

    // shift
    // inputs change and outputs are read on the falling edge, half a period from both trees' rising edges
    for (int cycle = 0; cycle < longest + PatternBits; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PatternBits) begin
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < length[chain] + PatternBits ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles", chain, errors[chain], PatternBits,
                 length[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits out after exactly %0d cycles", chain, PatternBits, length[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
