module corr_ring_node (
  input  logic        ring_clk_i,
  input  logic        ring_rst_ni,
  input  logic        ring_crossing_rst_ni,
  input  logic [1:0]  part_id_i,
  input  logic [7:0]  ring_data_i,
  input  logic        ring_frame_i,
  output logic [7:0]  ring_data_o,
  output logic        ring_frame_o,
  output logic        core_reset_flag_o,
  input  logic        core_clk_i,
  input  logic        core_crossing_rst_ni,
  output logic        core_valid_o,
  output logic [41:0] core_word_o,
  input  logic        core_accept_i
);

  localparam logic [7:0] ID_ADDRESS           = 8'h00;
  localparam logic [7:0] OFFSET0_ADDRESS      = 8'h01;
  localparam logic [7:0] OFFSET1_ADDRESS      = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS       = 8'h03;
  localparam logic [7:0] TWIDDLE_ADDR_ADDRESS = 8'h10;
  localparam logic [7:0] TWIDDLE_DATA_ADDRESS = 8'h11;

  localparam logic [1:0] KIND_OFFSET0 = 2'd1;
  localparam logic [1:0] KIND_OFFSET1 = 2'd2;
  localparam logic [1:0] KIND_TWIDDLE = 2'd3;

  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  ring_port u_port (
    .clk_i        (ring_clk_i),
    .rst_ni       (ring_rst_ni),
    .data_i       (ring_data_i),
    .frame_i      (ring_frame_i),
    .data_o       (ring_data_o),
    .frame_o      (ring_frame_o),
    .node_id_i    ({1'b0, part_id_i}),
    .accept_all_i (1'b1),
    .wr_o         (write),
    .addr_o       (address),
    .wdata_o      (write_data),
    .rdata_i      (read_data)
  );

  // writes to core registers
  logic       core_in_reset;
  logic       busy;
  logic       done;
  logic       accepted;
  logic [1:0] kind;
  logic       core_write;
  logic       send;
  logic       drop;
  logic       refused;

  logic [9:0] offset0_q;
  logic [9:0] offset1_q;
  logic [7:0] twiddle_address_q;
  logic       core_reset_q;
  logic [7:0] dropped_q;

  always_comb begin
    case (address)
      OFFSET0_ADDRESS:      kind = KIND_OFFSET0;
      OFFSET1_ADDRESS:      kind = KIND_OFFSET1;
      TWIDDLE_DATA_ADDRESS: kind = KIND_TWIDDLE;
      default:              kind = 2'd0;
    endcase
  end

  // the crossing reset is low while either domain is in reset
  assign core_in_reset = !ring_crossing_rst_ni;
  assign core_write    = write && kind != 2'd0;
  assign send          = core_write && !busy && !core_in_reset;
  assign drop          = core_write && (busy || core_in_reset);
  assign refused       = done && !accepted;

  edge_check #(
    .WIDTH (2)
  ) u_decision_check (
    .clk_i   (ring_clk_i),
    .rst_ni  (ring_rst_ni),
    .value_i ({send, drop})
  );

  ring_cdc #(
    .WIDTH (42)
  ) u_crossing (
    .ring_clk_i  (ring_clk_i),
    .ring_rst_ni (ring_crossing_rst_ni),
    .send_i      (send),
    .word_i      ({kind, twiddle_address_q, write_data}),
    .busy_o      (busy),
    .done_o      (done),
    .accepted_o  (accepted),
    .core_clk_i  (core_clk_i),
    .core_rst_ni (core_crossing_rst_ni),
    .valid_o     (core_valid_o),
    .word_o      (core_word_o),
    .accept_i    (core_accept_i)
  );

  // ring copies of the settings
  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      offset0_q         <= 10'd0;
      offset1_q         <= 10'd0;
      twiddle_address_q <= 8'd0;
    end else begin
      if (send && kind == KIND_OFFSET0) begin
        offset0_q <= write_data[9:0];
      end
      if (send && kind == KIND_OFFSET1) begin
        offset1_q <= write_data[9:0];
      end
      if (send && kind == KIND_TWIDDLE) begin
        twiddle_address_q <= twiddle_address_q + 8'd1;
      end else if (write && address == TWIDDLE_ADDR_ADDRESS) begin
        twiddle_address_q <= write_data[7:0];
      end
    end
  end

  // status
  logic       clear_core_reset;
  logic       clear_dropped;
  logic [8:0] dropped_next;

  assign clear_core_reset = write && address == STATUS_ADDRESS && write_data[2];
  assign clear_dropped    = write && address == STATUS_ADDRESS && write_data[15];
  assign dropped_next     = 9'(dropped_q) + 9'(drop) + 9'(refused);

  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      core_reset_q <= 1'b1;
      dropped_q    <= 8'd0;
    end else begin
      if (core_in_reset) begin
        core_reset_q <= 1'b1;
      end else if (clear_core_reset) begin
        core_reset_q <= 1'b0;
      end
      if (clear_dropped) begin
        dropped_q <= 8'd0;
      end else if (dropped_next[8]) begin
        dropped_q <= 8'hff;
      end else begin
        dropped_q <= dropped_next[7:0];
      end
    end
  end

  assign core_reset_flag_o = core_reset_q;

  // read data
  // the revision code in bits 7:4 tells software the scale of the record's sum field
  localparam logic [31:0] ID_BASE = 32'h4143_5200 | (32'(acq_pkg::REVISION) << 4);

  always_comb begin
    case (address)
      ID_ADDRESS:           read_data = ID_BASE | 32'(part_id_i);
      OFFSET0_ADDRESS:      read_data = 32'(offset0_q);
      OFFSET1_ADDRESS:      read_data = 32'(offset1_q);
      STATUS_ADDRESS:       read_data = {16'd0, dropped_q, 5'd0, core_reset_q, busy, 1'b0};
      TWIDDLE_ADDR_ADDRESS: read_data = 32'(twiddle_address_q);
      default:              read_data = 32'd0;
    endcase
  end

endmodule
