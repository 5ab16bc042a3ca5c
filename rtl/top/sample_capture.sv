module sample_capture (
  input  logic       sample_clk_i,
  input  logic       sample_rst_ni,
  input  logic       sample_link_rst_ni,
  input  logic [3:0] sample_i_i,
  input  logic [3:0] sample_q_i,
  input  logic       core_clk_i,
  input  logic       core_link_rst_ni,
  output logic       valid_o,
  output logic [4:0] data_i_o,
  output logic [4:0] data_q_o,
  output logic       link_up_o
);

  logic [3:0] pin_i_q;
  logic [3:0] pin_q_q;
  logic [3:0] first_i_q;
  logic [3:0] first_q_q;
  logic       second_q;
  logic [4:0] sum_i;
  logic [4:0] sum_q;
  logic [9:0] word_q;
  logic       toggle_q;

  // pin registers, left without reset so that the first pair after a reset holds two real samples
  always_ff @(posedge sample_clk_i) begin
    pin_i_q <= sample_i_i;
    pin_q_q <= sample_q_i;
  end

  // pair sums
  always_ff @(posedge sample_clk_i or negedge sample_rst_ni) begin
    if (!sample_rst_ni) begin
      second_q <= 1'b0;
    end else begin
      second_q <= !second_q;
    end
  end

  always_ff @(posedge sample_clk_i) begin
    if (!second_q) begin
      first_i_q <= pin_i_q;
      first_q_q <= pin_q_q;
    end
  end

  assign sum_i = {first_i_q[3], first_i_q} + {pin_i_q[3], pin_i_q};
  assign sum_q = {first_q_q[3], first_q_q} + {pin_q_q[3], pin_q_q};

  // held word and request toggle
  // the held word has no reset, so a sample reset never changes a word whose toggle is still on its way to the core end
  always_ff @(posedge sample_clk_i) begin
    if (second_q) begin
      word_q <= {sum_i, sum_q};
    end
  end

  always_ff @(posedge sample_clk_i or negedge sample_link_rst_ni) begin
    if (!sample_link_rst_ni) begin
      toggle_q <= 1'b0;
    end else if (second_q) begin
      toggle_q <= !toggle_q;
    end
  end

  // core side
  logic       toggle_sync;
  logic       toggle_seen_q;
  logic       valid_q;
  logic [9:0] data_q;

  sync_2ff u_toggle_sync (
    .clk_i  (core_clk_i),
    .rst_ni (core_link_rst_ni),
    .d_i    (toggle_q),
    .q_o    (toggle_sync)
  );

  always_ff @(posedge core_clk_i or negedge core_link_rst_ni) begin
    if (!core_link_rst_ni) begin
      toggle_seen_q <= 1'b0;
      valid_q       <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
      valid_q       <= toggle_sync ^ toggle_seen_q;
    end
  end

  // the word is taken two or three core cycles after it changed and holds for six
  always_ff @(posedge core_clk_i) begin
    if (toggle_sync ^ toggle_seen_q) begin
      data_q <= word_q;
    end
  end

  // the link is up from the first word after the release, so that no capture starts ahead of the new pairing
  logic link_up_q;

  always_ff @(posedge core_clk_i or negedge core_link_rst_ni) begin
    if (!core_link_rst_ni) begin
      link_up_q <= 1'b0;
    end else if (toggle_sync ^ toggle_seen_q) begin
      link_up_q <= 1'b1;
    end
  end

  assign link_up_o = link_up_q;

  assign valid_o  = valid_q;
  assign data_i_o = data_q[9:5];
  assign data_q_o = data_q[4:0];

endmodule
