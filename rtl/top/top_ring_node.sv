module top_ring_node (
  input  logic        ring_clk_i,
  input  logic        ring_rst_ni,
  input  logic        ring_link_rst_ni,
  input  logic        core_clk_i,
  input  logic        core_link_rst_ni,
  input  logic        scan_mode_i,
  input  logic [7:0]  ring_data_i,
  input  logic        ring_frame_i,
  output logic [7:0]  node_data_o,
  output logic        node_frame_o,
  input  logic [7:0]  return_data_i,
  input  logic        return_frame_i,
  output logic [7:0]  ring_data_o,
  output logic        ring_frame_o,
  input  logic        pll_lock_i,
  output logic        pll_en_o,
  output logic [7:0]  pll_cfg_o,
  input  logic        running_i,
  output logic        core_valid_o,
  output logic [47:0] core_word_o,
  input  logic        core_accept_i
);

  localparam logic [31:0] NODE_ID = 32'h41435100 | (32'(acq_pkg::REVISION) << 4);  // bits 7:4, the revision code

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PLL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_SEED_X1A = 8'h08;
  localparam logic [7:0] ADDR_SEED_X1B = 8'h09;
  localparam logic [7:0] ADDR_SEED_X2A = 8'h0a;
  localparam logic [7:0] ADDR_SEED_X2B = 8'h0b;
  localparam logic [7:0] ADDR_SEED_EPOCH = 8'h0c;
  localparam logic [7:0] ADDR_TWIDDLE_ADDR = 8'h10;
  localparam logic [7:0] ADDR_TWIDDLE_DATA = 8'h11;

  logic        wr;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;

  ring_port u_port (
    .clk_i        (ring_clk_i),
    .rst_ni       (ring_rst_ni),
    .data_i       (ring_data_i),
    .frame_i      (ring_frame_i),
    .data_o       (node_data_o),
    .frame_o      (node_frame_o),
    .node_id_i    (3'd4),
    .accept_all_i (1'b0),
    .wr_o         (wr),
    .addr_o       (addr),
    .wdata_o      (wdata),
    .rdata_i      (rdata)
  );

  // status from other domains
  logic locked;
  logic running;
  logic link_up;

  sync_2ff u_lock_sync (
    .clk_i  (ring_clk_i),
    .rst_ni (ring_rst_ni),
    .d_i    (pll_lock_i),
    .q_o    (locked)
  );

  sync_2ff u_running_sync (
    .clk_i  (ring_clk_i),
    .rst_ni (ring_link_rst_ni),
    .d_i    (running_i),
    .q_o    (running)
  );

  // the crossing reset is low while either domain is in reset
  assign link_up = ring_link_rst_ni;

  // write decode
  logic core_register;
  logic start_request;
  logic refuse;
  logic drop;
  logic send;
  logic busy;
  logic done;
  logic accepted;
  logic failed;

  logic [7:0]  pll_cfg_q;
  logic        pll_en_q;
  logic        core_reset_q;
  logic        refused_q;
  logic [7:0]  dropped_q;
  logic        pending_start_q;
  logic [23:0] seed_x1a_q;
  logic [23:0] seed_x1b_q;
  logic [23:0] seed_x2a_q;
  logic [23:0] seed_x2b_q;
  logic [31:0] seed_epoch_q;
  logic [7:0]  twiddle_addr_q;

  assign core_register = addr == ADDR_COMMAND || (addr >= ADDR_SEED_X1A && addr <= ADDR_SEED_EPOCH) || addr == ADDR_TWIDDLE_DATA;
  assign start_request = addr == ADDR_COMMAND && wdata[0] && !wdata[1];
  assign refuse        = wr && start_request && (core_reset_q || !locked || running);
  assign drop          = wr && core_register && !refuse && (busy || !link_up);
  assign send          = wr && core_register && !refuse && !drop;
  assign failed        = done && !accepted;

  edge_check #(
    .WIDTH (2)
  ) u_decision_check (
    .clk_i   (ring_clk_i),
    .rst_ni  (ring_rst_ni),
    .value_i ({send, drop})
  );

  ring_cdc #(
    .WIDTH (48)
  ) u_cdc (
    .ring_clk_i  (ring_clk_i),
    .ring_rst_ni (ring_link_rst_ni),
    .send_i      (send),
    .word_i      ({twiddle_addr_q, addr, wdata}),
    .busy_o      (busy),
    .done_o      (done),
    .accepted_o  (accepted),
    .core_clk_i  (core_clk_i),
    .core_rst_ni (core_link_rst_ni),
    .valid_o     (core_valid_o),
    .word_o      (core_word_o),
    .accept_i    (core_accept_i)
  );

  // ring registers
  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      pll_cfg_q <= 8'd0;
      pll_en_q  <= 1'b0;
    end else if (wr && addr == ADDR_PLL) begin
      pll_cfg_q <= wdata[7:0];
      pll_en_q  <= wdata[8];
    end
  end

  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      twiddle_addr_q <= 8'd0;
    end else if (wr && addr == ADDR_TWIDDLE_ADDR) begin
      twiddle_addr_q <= wdata[7:0];
    end else if (send && addr == ADDR_TWIDDLE_DATA) begin
      twiddle_addr_q <= twiddle_addr_q + 8'd1;
    end
  end

  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      seed_x1a_q   <= 24'd0;
      seed_x1b_q   <= 24'd0;
      seed_x2a_q   <= 24'd0;
      seed_x2b_q   <= 24'd0;
      seed_epoch_q <= 32'd0;
    end else if (send) begin
      if (addr == ADDR_SEED_X1A) begin
        seed_x1a_q <= wdata[23:0];
      end
      if (addr == ADDR_SEED_X1B) begin
        seed_x1b_q <= wdata[23:0];
      end
      if (addr == ADDR_SEED_X2A) begin
        seed_x2a_q <= wdata[23:0];
      end
      if (addr == ADDR_SEED_X2B) begin
        seed_x2b_q <= wdata[23:0];
      end
      if (addr == ADDR_SEED_EPOCH) begin
        seed_epoch_q <= {wdata[31:20], 1'b0, wdata[18:0]};
      end
    end
  end

  // status
  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      core_reset_q    <= 1'b1;
      refused_q       <= 1'b0;
      pending_start_q <= 1'b0;
    end else begin
      if (!link_up) begin
        core_reset_q <= 1'b1;
      end else if (wr && addr == ADDR_STATUS && wdata[2]) begin
        core_reset_q <= 1'b0;
      end

      if (refuse || (failed && pending_start_q)) begin
        refused_q <= 1'b1;
      end else if (wr && addr == ADDR_STATUS && wdata[4]) begin
        refused_q <= 1'b0;
      end

      if (send) begin
        pending_start_q <= start_request;
      end
    end
  end

  // dropped writes, two can meet in one cycle
  logic [1:0] drop_count;
  logic [8:0] dropped_sum;

  assign drop_count  = {1'b0, drop} + {1'b0, failed && !pending_start_q};
  assign dropped_sum = {1'b0, dropped_q} + {7'd0, drop_count};

  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      dropped_q <= 8'd0;
    end else if (wr && addr == ADDR_STATUS && wdata[15]) begin
      dropped_q <= 8'd0;
    end else if (dropped_sum[8]) begin
      dropped_q <= 8'hff;
    end else begin
      dropped_q <= dropped_sum[7:0];
    end
  end

  // read data
  always_comb begin
    case (addr)
      ADDR_ID: rdata = NODE_ID;
      ADDR_PLL: rdata = {23'd0, pll_en_q, pll_cfg_q};
      ADDR_STATUS: rdata = {16'd0, dropped_q, 3'd0, refused_q, running, core_reset_q, busy, locked};
      ADDR_SEED_X1A: rdata = {8'd0, seed_x1a_q};
      ADDR_SEED_X1B: rdata = {8'd0, seed_x1b_q};
      ADDR_SEED_X2A: rdata = {8'd0, seed_x2a_q};
      ADDR_SEED_X2B: rdata = {8'd0, seed_x2b_q};
      ADDR_SEED_EPOCH: rdata = seed_epoch_q;
      ADDR_TWIDDLE_ADDR: rdata = {24'd0, twiddle_addr_q};
      default: rdata = 32'd0;
    endcase
  end

  // ring output register after the last partition
  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      ring_data_o  <= 8'd0;
      ring_frame_o <= 1'b0;
    end else begin
      ring_data_o  <= return_data_i;
      ring_frame_o <= return_frame_i;
    end
  end

  // the pll stays off in scan mode so that shifting cannot restart it
  assign pll_en_o  = pll_en_q && !scan_mode_i;
  assign pll_cfg_o = pll_cfg_q;

endmodule
