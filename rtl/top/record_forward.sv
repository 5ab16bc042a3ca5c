module record_forward (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         round_start_i,
  input  logic [4:0]   round_slot_i,
  input  logic [3:0]   rec_valid_i,
  input  logic [255:0] rec_data_i,
  output logic [3:0]   rec_ready_o,
  output logic         trk_valid_o,
  output logic [63:0]  trk_data_o,
  input  logic         trk_ready_i,
  output logic         busy_o
);

  logic [3:0]  valid_q;
  logic [3:0]  taken_q;
  logic [1:0]  next_q;
  logic [2:0]  left_q;
  logic [4:0]  slot_q;
  logic [3:0]  ready_q;
  logic        pending_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  logic        room;
  logic        take;
  logic [63:0] record;

  // record valid at the partition pins
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= rec_valid_i;
    end
  end

  // records of a round are taken in partition order, each with one ready pulse, and a partition gets no
  // second pulse until its valid has been seen low
  // a record is taken only into an empty output register, so the link never carries records on consecutive cycles
  assign room   = !out_valid_q;
  assign take   = pending_q && room;
  assign record = rec_data_i[64*next_q +: 64];

  // the candidate is registered so that the link's ready meets only the output register's enable
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= left_q != 3'd0 && valid_q[next_q] && !taken_q[next_q] && !take && !round_start_i;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      taken_q <= 4'd0;
      next_q  <= 2'd0;
      left_q  <= 3'd0;
      slot_q  <= 5'd0;
      ready_q <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (take && next_q == 2'(p)) begin
          taken_q[p] <= 1'b1;
        end else if (!valid_q[p]) begin
          taken_q[p] <= 1'b0;
        end
        ready_q[p] <= take && next_q == 2'(p);
      end

      if (round_start_i) begin
        next_q <= 2'd0;
        left_q <= 3'd4;
        slot_q <= round_slot_i;
      end else if (take) begin
        next_q <= next_q + 2'd1;
        left_q <= left_q - 3'd1;
      end
    end
  end

  // tracking link
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_q <= 1'b0;
    end else if (take) begin
      out_valid_q <= 1'b1;
    end else if (trk_ready_i) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (take) begin
      out_data_q <= {record[63:61], slot_q, record[55:0]};
    end
  end

  assign rec_ready_o = ready_q;
  assign trk_valid_o = out_valid_q;
  assign trk_data_o  = out_data_q;
  assign busy_o      = left_q != 3'd0 || out_valid_q;

endmodule
