module acq_reset (
  input  logic core_clk_i,
  input  logic sample_clk_i,
  input  logic ring_clk_i,
  input  logic core_rst_ni,
  input  logic sample_rst_ni,
  input  logic ring_rst_ni,
  input  logic pll_lock_i,
  input  logic scan_mode_i,
  output logic core_raw_rst_no,
  output logic ring_raw_rst_no,
  output logic core_rst_no,
  output logic sample_rst_no,
  output logic ring_rst_no,
  output logic ring_link_rst_no,
  output logic core_link_rst_no,
  output logic sample_link_rst_no,
  output logic core_sample_rst_no
);

  logic core_raw_rst_n;
  logic sample_raw_rst_n;
  logic ring_core_raw_rst_n;
  logic sample_core_raw_rst_n;

  // raw resets, the clocks stop while the pll is unlocked
  assign core_raw_rst_n        = scan_mode_i ? core_rst_ni : core_rst_ni & pll_lock_i;
  assign sample_raw_rst_n      = scan_mode_i ? sample_rst_ni : sample_rst_ni & pll_lock_i;
  assign ring_core_raw_rst_n   = ring_rst_ni & core_raw_rst_n;
  assign sample_core_raw_rst_n = sample_raw_rst_n & core_raw_rst_n;

  assign core_raw_rst_no = core_raw_rst_n;
  assign ring_raw_rst_no = ring_rst_ni;

  // domain resets
  reset_sync u_core_sync (
    .clk_i       (core_clk_i),
    .arst_ni     (core_raw_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (core_rst_ni),
    .rst_no      (core_rst_no)
  );

  reset_sync u_sample_sync (
    .clk_i       (sample_clk_i),
    .arst_ni     (sample_raw_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (sample_rst_ni),
    .rst_no      (sample_rst_no)
  );

  reset_sync u_ring_sync (
    .clk_i       (ring_clk_i),
    .arst_ni     (ring_rst_ni),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (ring_rst_ni),
    .rst_no      (ring_rst_no)
  );

  // crossing resets, held at both ends while either domain is in reset
  // the ends that decide writes or start captures take the other domain's reset on their own edges
  link_reset_sync u_ring_link_sync (
    .clk_i       (ring_clk_i),
    .rst_ni      (ring_rst_ni),
    .link_rst_ni (ring_core_raw_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (ring_rst_ni),
    .rst_no      (ring_link_rst_no)
  );

  link_reset_sync u_core_link_sync (
    .clk_i       (core_clk_i),
    .rst_ni      (core_raw_rst_n),
    .link_rst_ni (ring_core_raw_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (core_rst_ni),
    .rst_no      (core_link_rst_no)
  );

  reset_sync u_sample_link_sync (
    .clk_i       (sample_clk_i),
    .arst_ni     (sample_core_raw_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (sample_rst_ni),
    .rst_no      (sample_link_rst_no)
  );

  link_reset_sync u_core_sample_sync (
    .clk_i       (core_clk_i),
    .rst_ni      (core_raw_rst_n),
    .link_rst_ni (sample_core_raw_rst_n),
    .scan_mode_i (scan_mode_i),
    .scan_rst_ni (core_rst_ni),
    .rst_no      (core_sample_rst_no)
  );

endmodule
