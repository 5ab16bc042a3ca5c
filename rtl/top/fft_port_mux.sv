module fft_port_mux (
  input  logic        engine_wr_en_i,
  input  logic [8:0]  engine_wr_addr0_i,
  input  logic [8:0]  engine_wr_addr1_i,
  input  logic [31:0] engine_wr_data0_i,
  input  logic [31:0] engine_wr_data1_i,
  input  logic        load_we0_i,
  input  logic        load_we1_i,
  input  logic [8:0]  load_addr_i,
  input  logic [31:0] load_data_i,
  output logic        bank0_wr_en_o,
  output logic [8:0]  bank0_wr_addr_o,
  output logic [31:0] bank0_wr_data_o,
  output logic        bank1_wr_en_o,
  output logic [8:0]  bank1_wr_addr_o,
  output logic [31:0] bank1_wr_data_o,
  input  logic        engine_tw_en_i,
  input  logic [7:0]  engine_tw_addr_i,
  input  logic        ring_tw_we_i,
  input  logic [7:0]  ring_tw_addr_i,
  input  logic [31:0] ring_tw_data_i,
  output logic        twiddle_en_o,
  output logic        twiddle_we_o,
  output logic [7:0]  twiddle_addr_o,
  output logic [31:0] twiddle_data_o
);

  logic loading;

  // the engine is idle while the sequencer loads the banks and while the ring writes twiddles
  assign loading = load_we0_i || load_we1_i;

  assign bank0_wr_en_o   = engine_wr_en_i || load_we0_i;
  assign bank0_wr_addr_o = loading ? load_addr_i : engine_wr_addr0_i;
  assign bank0_wr_data_o = loading ? load_data_i : engine_wr_data0_i;
  assign bank1_wr_en_o   = engine_wr_en_i || load_we1_i;
  assign bank1_wr_addr_o = loading ? load_addr_i : engine_wr_addr1_i;
  assign bank1_wr_data_o = loading ? load_data_i : engine_wr_data1_i;

  assign twiddle_en_o   = engine_tw_en_i || ring_tw_we_i;
  assign twiddle_we_o   = ring_tw_we_i;
  assign twiddle_addr_o = ring_tw_we_i ? ring_tw_addr_i : engine_tw_addr_i;
  assign twiddle_data_o = ring_tw_data_i;

endmodule
