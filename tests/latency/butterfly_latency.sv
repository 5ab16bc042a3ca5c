`timescale 1ns / 1ps

module butterfly_latency #(
  parameter string NAME  = "",
  parameter int    LIMIT = 6
) (
  input logic       clk_i,
  input logic       busy_i,
  input logic [1:0] read_i,
  input logic [8:0] read_address0_i,
  input logic [8:0] read_address1_i,
  input logic [1:0] write_i,
  input logic [8:0] write_address0_i,
  input logic [8:0] write_address1_i
);

  localparam int BUTTERFLIES = 512;

  longint edge_count = 0;
  longint read_edge0 [$];
  longint read_edge1 [$];
  int     read_address0 [$];
  int     read_address1 [$];
  bit     was_busy = 1'b0;
  int     transforms = 0;
  int     writes = 0;
  int     longest = 0;
  int     shortest = 0;
  int     errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 10)
      $display("%s: %s", NAME, message);
  endfunction

  function automatic void take(input int bank, input longint read_at, input int read_address, input int write_address);
    longint latency = edge_count + 1 - read_at;
    if (read_address != write_address)
      error($sformatf("bank %0d written at %0d for edge %0d, oldest read was %0d", bank, write_address, edge_count + 1,
                      read_address));
    if (writes == 0 || latency > longest)
      longest = int'(latency);
    if (writes == 0 || latency < shortest)
      shortest = int'(latency);
    writes++;
  endfunction

  always @(posedge clk_i)
    edge_count++;

  // strobes seen between edges are taken by the banks at the next edge. A write is matched to the oldest
  // read of its bank, since a transform writes each word back in place in the order read.
  always @(negedge clk_i) begin
    if (busy_i) begin
      if (write_i[0]) begin
        if (read_edge0.size() == 0)
          error($sformatf("bank 0 written for edge %0d without a read", edge_count + 1));
        else
          take(0, read_edge0.pop_front(), read_address0.pop_front(), int'(write_address0_i));
      end
      if (write_i[1]) begin
        if (read_edge1.size() == 0)
          error($sformatf("bank 1 written for edge %0d without a read", edge_count + 1));
        else
          take(1, read_edge1.pop_front(), read_address1.pop_front(), int'(write_address1_i));
      end
      if (read_i[0]) begin
        read_edge0.push_back(edge_count + 1);
        read_address0.push_back(int'(read_address0_i));
      end
      if (read_i[1]) begin
        read_edge1.push_back(edge_count + 1);
        read_address1.push_back(int'(read_address1_i));
      end
    end

    // the last stage sends its results elsewhere, so exactly its reads are left at the end
    if (was_busy && !busy_i) begin
      if (read_edge0.size() != BUTTERFLIES || read_edge1.size() != BUTTERFLIES)
        error($sformatf("%0d and %0d reads left unwritten at the end of a transform, not %0d", read_edge0.size(),
                        read_edge1.size(), BUTTERFLIES));
      read_edge0.delete();
      read_edge1.delete();
      read_address0.delete();
      read_address1.delete();
      transforms++;
    end
    was_busy = busy_i;
  end

  function automatic int report();
    if (transforms == 0 || writes == 0)
      error("no transform measured");
    if (longest > LIMIT)
      error($sformatf("%0d cycles from bank read to bank write, over the limit", longest));
    $display("butterfly bank read to bank write, %s: %0d to %0d cycles over %0d writes in %0d transforms, limit %0d",
             NAME, shortest, longest, writes, transforms, LIMIT);
    return errors;
  endfunction

endmodule
