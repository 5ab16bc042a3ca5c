module bcast_fanout (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         read_i,
  input  logic [10:0]  read_index_i,
  input  logic         read_round_i,
  input  logic [31:0]  ref0_data_i,
  input  logic [31:0]  ref1_data_i,
  input  logic [31:0]  sig0_data_i,
  input  logic [31:0]  sig1_data_i,
  output logic [3:0]   bcast_valid_o,
  output logic [3:0]   bcast_round_o,
  output logic [39:0]  bcast_index_o,
  output logic [127:0] bcast_data_o
);

  localparam int STAGES = 3;

  // read tag, three cycles from the read request to the word at the ram pins
  logic [STAGES-1:0] valid_q;
  logic [11:0]       tag_q [STAGES];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], read_i};
    end
  end

  always_ff @(posedge clk_i) begin
    tag_q[0] <= {read_round_i, read_index_i};
    for (int i = 1; i < STAGES; i++) begin
      tag_q[i] <= tag_q[i - 1];
    end
  end

  // spectrum select and fan-out register
  logic        round;
  logic        signal;
  logic [9:0]  index;
  logic [31:0] word;
  logic        fan_valid_q;
  logic        fan_round_q;
  logic [9:0]  fan_index_q;
  logic [31:0] fan_data_q;

  assign round  = tag_q[STAGES-1][11];
  assign signal = tag_q[STAGES-1][10];
  assign index  = tag_q[STAGES-1][9:0];

  always_comb begin
    case ({signal, index[9]})
      2'b00: word = ref0_data_i;
      2'b01: word = ref1_data_i;
      2'b10: word = sig0_data_i;
      default: word = sig1_data_i;
    endcase
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      fan_valid_q <= 1'b0;
    end else begin
      fan_valid_q <= valid_q[STAGES-1];
    end
  end

  always_ff @(posedge clk_i) begin
    fan_round_q <= round;
    fan_index_q <= index;
    fan_data_q  <= word;
  end

  // one branch register per partition, kept apart so that each can sit at its partition's pins
  for (genvar p = 0; p < 4; p++) begin : g_branch
    logic        branch_valid_q;
    logic        branch_round_q;
    logic [9:0]  branch_index_q;
    logic [31:0] branch_data_q;

    (* keep *)
    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        branch_valid_q <= 1'b0;
      end else begin
        branch_valid_q <= fan_valid_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk_i) begin
      branch_round_q <= fan_round_q;
      branch_index_q <= fan_index_q;
      branch_data_q  <= fan_data_q;
    end

    assign bcast_valid_o[p]          = branch_valid_q;
    assign bcast_round_o[p]          = branch_round_q;
    assign bcast_index_o[10*p +: 10] = branch_index_q;
    assign bcast_data_o[32*p +: 32]  = branch_data_q;
  end

endmodule
