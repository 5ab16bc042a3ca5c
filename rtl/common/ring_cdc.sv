module ring_cdc #(
  parameter int WIDTH = 40
) (
  input  logic             ring_clk_i,
  input  logic             ring_rst_ni,
  input  logic             send_i,
  input  logic [WIDTH-1:0] word_i,
  output logic             busy_o,
  output logic             done_o,
  output logic             accepted_o,
  input  logic             core_clk_i,
  input  logic             core_rst_ni,
  output logic             valid_o,
  output logic [WIDTH-1:0] word_o,
  input  logic             accept_i
);

  logic [WIDTH-1:0] word_q;
  logic             request_q;
  logic             ack_sync;
  logic             ack_seen_q;
  logic             ack_edge;
  logic             done_q;
  logic             accepted_q;

  logic             request_sync;
  logic             request_seen_q;
  logic             arrived;
  logic             valid_q;
  logic             verdict_q;
  logic             answer_q;
  logic             ack_q;

  // ring side
  // the held word has no reset, so a reset at either end never changes a word that the core side is still loading
  always_ff @(posedge ring_clk_i) begin
    if (send_i) begin
      word_q <= word_i;
    end
  end

  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      request_q <= 1'b0;
    end else if (send_i) begin
      request_q <= !request_q;
    end
  end

  sync_2ff u_ack_sync (
    .clk_i  (ring_clk_i),
    .rst_ni (ring_rst_ni),
    .d_i    (ack_q),
    .q_o    (ack_sync)
  );

  assign ack_edge = ack_sync ^ ack_seen_q;

  always_ff @(posedge ring_clk_i or negedge ring_rst_ni) begin
    if (!ring_rst_ni) begin
      ack_seen_q <= 1'b0;
      done_q     <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_sync;
      done_q     <= ack_edge;
      if (ack_edge) begin
        accepted_q <= verdict_q;
      end
    end
  end

  assign busy_o     = request_q ^ ack_seen_q;
  assign done_o     = done_q;
  assign accepted_o = accepted_q;

  // core side
  sync_2ff u_request_sync (
    .clk_i  (core_clk_i),
    .rst_ni (core_rst_ni),
    .d_i    (request_q),
    .q_o    (request_sync)
  );

  assign arrived = request_sync ^ request_seen_q;
  assign valid_o = valid_q;
  assign word_o  = word_q;

  // the valid pulse is registered, as done is on the ring side, so that a toggle that the other domain's reset leaves
  // behind is cleared by the crossing's reset one edge before it could reach the core
  always_ff @(posedge core_clk_i or negedge core_rst_ni) begin
    if (!core_rst_ni) begin
      request_seen_q <= 1'b0;
      valid_q        <= 1'b0;
      answer_q       <= 1'b0;
      ack_q          <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      valid_q        <= arrived;
      answer_q       <= valid_q;
      if (answer_q) begin
        ack_q <= !ack_q;
      end
    end
  end

  // the verdict is registered one cycle before the acknowledge flips, so it is settled when the ring side sees the
  // toggle. It has no reset: the ring side takes the other domain's reset a few edges late, and an acknowledge still in
  // its synchronizer must read the verdict that it carries, not a cleared one.
  always_ff @(posedge core_clk_i) begin
    if (valid_q) begin
      verdict_q <= accept_i;
    end
  end

endmodule
