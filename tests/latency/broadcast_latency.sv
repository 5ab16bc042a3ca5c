`timescale 1ns / 1ps

module broadcast_latency #(
  parameter string NAME  = "",
  parameter int    LIMIT = 4
) (
  input logic         clk_i,
  input logic [3:0]   read_i,
  input logic [35:0]  address_i,
  input logic [127:0] data_i,
  input logic         valid_i,
  input logic [9:0]   index_i,
  input logic [31:0]  word_i
);

  longint      edge_count = 0;
  longint      read_edge [$];
  int          read_position [$];
  logic [31:0] read_word [$];
  int          word_ram = -1;
  int          words = 0;
  int          longest = 0;
  int          shortest = 0;
  int          errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 10)
      $display("%s: %s", NAME, message);
  endfunction

  always @(posedge clk_i)
    edge_count++;

  // a strobe seen between edges is taken by its ram at the next edge, and a register that holds a word
  // between edges took it at the last edge
  always @(negedge clk_i) begin
    longint latency;
    int position;

    // the word of the read taken at the last edge
    if (word_ram >= 0)
      read_word[read_word.size() - 1] = data_i[32*word_ram +: 32];
    word_ram = -1;

    // partition input register
    if (valid_i) begin
      if (read_edge.size() == 0) begin
        error($sformatf("word %0d taken at edge %0d without a spectrum read", index_i, edge_count));
      end else begin
        latency  = edge_count - read_edge.pop_front();
        position = read_position.pop_front();
        if (index_i != 10'(position) || word_i !== read_word[0] || $isunknown(word_i))
          error($sformatf("edge %0d: index %0d word %h, read was position %0d word %h", edge_count, index_i, word_i,
                          position, read_word[0]));
        void'(read_word.pop_front());
        if (words == 0 || latency > longest)
          longest = int'(latency);
        if (words == 0 || latency < shortest)
          shortest = int'(latency);
        words++;
      end
    end

    // spectrum rams in broadcast order: reference low and high half, signal low and high half
    for (int ram = 0; ram < 4; ram++) begin
      if (read_i[ram]) begin
        if (word_ram >= 0)
          error($sformatf("two spectrum rams read for edge %0d", edge_count + 1));
        read_edge.push_back(edge_count + 1);
        read_position.push_back(512 * ram + int'(address_i[9*ram +: 9]));
        read_word.push_back('x);
        word_ram = ram;
      end
    end
  end

  function automatic int report();
    while (read_edge.size() > 0 && edge_count - read_edge[0] > LIMIT) begin
      error($sformatf("read at edge %0d never reached the input register", read_edge.pop_front()));
    end
    if (words == 0)
      error("no word measured");
    if (longest > LIMIT)
      error($sformatf("%0d cycles from read to input register, over the limit", longest));
    $display("top spectrum read to partition input register, %s: %0d to %0d cycles over %0d words, limit %0d", NAME,
             shortest, longest, words, LIMIT);
    return errors;
  endfunction

endmodule
