`timescale 1ns / 1ps

module reset_x_tb;

  logic        ref_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        sample_rst_n;
  logic        ring_rst_n;
  logic [7:0]  ring_data = 8'd0;
  logic        ring_frame = 1'b0;
  logic        trk_ready = 1'b1;
  logic [7:0]  ring_data_out;
  logic        ring_frame_out;
  logic [7:0]  scan_out;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic        core_clk_out;
  int          errors = 0;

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
    .trk_ready_i   (trk_ready),
    .core_clk_o    (core_clk_out)
  );

  // control outputs
  task automatic expect_known(input string when);
    if ($isunknown(trk_valid)) begin
      $display("unknown trk_valid_o %s", when);
      errors++;
    end
    if ($isunknown(ring_frame_out)) begin
      $display("unknown ring_frame_o %s", when);
      errors++;
    end
    if ($isunknown(ring_data_out)) begin
      $display("unknown ring_data_o %s", when);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("unknown scan_out_o %s", when);
      errors++;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes = '{8'hc0, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    foreach (bytes[index]) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_data  = bytes[index];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_data  = 8'd0;
  endtask

  initial begin
    core_rst_n   = 1'bx;
    sample_rst_n = 1'bx;
    ring_rst_n   = 1'bx;
    #5;
    core_rst_n   = 1'b0;
    sample_rst_n = 1'b0;
    ring_rst_n   = 1'b0;
    #200;
    expect_known("during reset");

    // ring first, then the pll
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_known("after the ring reset");
    ring_write(8'h01, 32'h0000_0100);
    #12000;
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    expect_known("after all resets and lock");

    if (errors == 0) begin
      $display("reset four-state check: pass");
    end else begin
      $display("reset four-state check: FAIL, %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
