module core_settings (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        valid_i,
  input  logic [47:0] word_i,
  output logic        accept_o,
  input  logic        idle_i,
  input  logic        ready_i,
  output logic        start_o,
  output logic        stop_o,
  output logic [7:0]  dwells_o,
  output logic [23:0] seed_x1a_o,
  output logic [23:0] seed_x1b_o,
  output logic [23:0] seed_x2a_o,
  output logic [23:0] seed_x2b_o,
  output logic [31:0] seed_epoch_o,
  output logic        twiddle_we_o,
  output logic [7:0]  twiddle_addr_o,
  output logic [31:0] twiddle_data_o
);

  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_SEED_X1A = 8'h08;
  localparam logic [7:0] ADDR_SEED_X1B = 8'h09;
  localparam logic [7:0] ADDR_SEED_X2A = 8'h0a;
  localparam logic [7:0] ADDR_SEED_X2B = 8'h0b;
  localparam logic [7:0] ADDR_SEED_EPOCH = 8'h0c;
  localparam logic [7:0] ADDR_TWIDDLE_DATA = 8'h11;

  logic [7:0]  twiddle_addr;
  logic [7:0]  addr;
  logic [31:0] data;
  logic        command;
  logic        start;
  logic        stop;
  logic        start_allowed;
  logic        twiddle;

  assign twiddle_addr  = word_i[47:40];
  assign addr          = word_i[39:32];
  assign data          = word_i[31:0];
  assign command       = valid_i && addr == ADDR_COMMAND;
  assign stop          = data[1];
  assign start         = data[0] && !stop;
  assign start_allowed = idle_i && ready_i;
  assign twiddle       = valid_i && addr == ADDR_TWIDDLE_DATA;

  // a refused start and a twiddle write during a search come back to the ring node as not accepted
  always_comb begin
    if (addr == ADDR_COMMAND) begin
      accept_o = !start || start_allowed;
    end else if (addr == ADDR_TWIDDLE_DATA) begin
      accept_o = idle_i;
    end else begin
      accept_o = 1'b1;
    end
  end

  // commands
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      start_o  <= 1'b0;
      stop_o   <= 1'b0;
      dwells_o <= 8'd0;
    end else begin
      start_o <= command && start && start_allowed;
      stop_o  <= command && stop;
      if (command && start && start_allowed) begin
        dwells_o <= data[15:8];
      end
    end
  end

  // seed copies
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      seed_x1a_o   <= 24'd0;
      seed_x1b_o   <= 24'd0;
      seed_x2a_o   <= 24'd0;
      seed_x2b_o   <= 24'd0;
      seed_epoch_o <= 32'd0;
    end else if (valid_i) begin
      if (addr == ADDR_SEED_X1A) begin
        seed_x1a_o <= data[23:0];
      end
      if (addr == ADDR_SEED_X1B) begin
        seed_x1b_o <= data[23:0];
      end
      if (addr == ADDR_SEED_X2A) begin
        seed_x2a_o <= data[23:0];
      end
      if (addr == ADDR_SEED_X2B) begin
        seed_x2b_o <= data[23:0];
      end
      if (addr == ADDR_SEED_EPOCH) begin
        seed_epoch_o <= data;
      end
    end
  end

  // twiddle write, registered at the ram pins
  // none of these registers has a reset, so that a core reset never moves the ram's pins between edges. The write is
  // decided on one edge and loaded on the next, so that address, data and strobe load as one even when the reset
  // clears the decision's inputs close to an edge; the crossing's word is held well past both edges.
  logic twiddle_load_q;

  always_ff @(posedge clk_i) begin
    twiddle_load_q <= twiddle && idle_i;
    twiddle_we_o   <= twiddle_load_q;
  end

  always_ff @(posedge clk_i) begin
    if (twiddle_load_q) begin
      twiddle_addr_o <= twiddle_addr;
      twiddle_data_o <= data;
    end
  end

endmodule
