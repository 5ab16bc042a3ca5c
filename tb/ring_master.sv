`timescale 1ns/1ps

module ring_master (
  input  logic       clk_i,
  input  logic       rst_ni,
  output logic [7:0] send_data_o,
  output logic       send_frame_o,
  input  logic [7:0] return_data_i,
  input  logic       return_frame_i
);

  import acq_tb_pkg::*;

  localparam int Latency = 11;
  localparam int History = 64;

  // a core write waits this many edges after the last core write to the same node, so that the
  // crossing of about six cycles is idle again, and OpWriteNow does not wait
  localparam int CoreWriteSpacing = 14;

  bit check_enable = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned last_reset_edge = 0;
  longint unsigned bytes_checked = 0;
  bit reset_pending = 1'b0;
  bit replace = 1'b0;
  longint unsigned tag = 0;

  logic [7:0] sent_data [History];
  bit sent_frame [History];
  bit sent_replaced [History];
  bit sent_checked [History];
  longint unsigned sent_tag [History];
  longint unsigned sent_edge [History];
  logic [7:0] seen_data [History];
  bit seen_frame [History];
  longint unsigned last_core_tag [6];

  initial begin
    send_data_o = '0;
    send_frame_o = 1'b0;
    foreach (sent_checked[slot]) begin
      sent_checked[slot] = 1'b0;
      sent_tag[slot] = 0;
    end
    foreach (last_core_tag[node])
      last_core_tag[node] = 0;
  end

  // the frame must fall at once, and is judged 1 ns after the reset and at every later edge
  always @(negedge rst_ni) begin
    reset_pending = 1'b1;
    #(1);
    if (check_enable && !rst_ni && return_frame_i)
      fail("ring_frame_o is high 1 ns after ring_rst_ni fell");
  end

  // pass-through check
  always @(posedge clk_i) begin
    automatic int slot = int'(cycle % History);
    automatic int back = int'((cycle - Latency) % History);

    if (check_enable && !rst_ni && last_reset_edge + 1 == cycle && return_frame_i)
      fail("ring_frame_o is high while ring_rst_ni is low");

    if (!rst_ni || reset_pending)
      last_reset_edge = cycle;
    reset_pending = 1'b0;

    if (check_enable && rst_ni && cycle >= Latency && cycle - Latency > last_reset_edge && sent_checked[back]) begin
      bytes_checked++;
      if (return_frame_i != sent_frame[back])
        fail($sformatf("ring_frame_o is %0b at ring edge %0d, but ring_frame_i was %0b %0d edges earlier",
                       return_frame_i, cycle, sent_frame[back], Latency));
      else if (sent_frame[back] && !sent_replaced[back] && return_data_i != sent_data[back])
        fail($sformatf("ring_data_o is 0x%02h at ring edge %0d, but 0x%02h entered %0d edges earlier",
                       return_data_i, cycle, sent_data[back], Latency));
    end

    sent_data[slot] = send_data_o;
    sent_frame[slot] = send_frame_o;
    sent_replaced[slot] = replace;
    sent_checked[slot] = check_enable;
    sent_tag[slot] = tag;
    sent_edge[slot] = cycle;
    seen_data[slot] = return_data_i;
    seen_frame[slot] = return_frame_i;
    cycle <= cycle + 1;
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_i);
  endtask

  task automatic wait_edge(input longint unsigned edge_number);
    while (cycle < edge_number)
      @(posedge clk_i);
  endtask

  // the edge at which the design sampled a tagged byte, or 0 once it has left the history
  function automatic longint unsigned edge_of(input longint unsigned byte_tag);
    for (int slot = 0; slot < History; slot++)
      if (byte_tag != 0 && sent_tag[slot] == byte_tag)
        return sent_edge[slot];
    return 0;
  endfunction

  // requests
  int request_kind [$];
  int request_target [$];
  logic [7:0] request_address [$];
  logic [31:0] request_value [$];
  logic [31:0] request_mask [$];
  logic [7:0] burst_bytes [$];
  longint unsigned posted = 0;
  longint unsigned served = 0;
  logic [31:0] read_value = '0;

  function automatic longint unsigned post(input int kind, input int target, input logic [7:0] address,
                                           input logic [31:0] value, input logic [31:0] mask);
    request_kind.push_back(kind);
    request_target.push_back(target);
    request_address.push_back(address);
    request_value.push_back(value);
    request_mask.push_back(mask);
    posted++;
    return posted;
  endfunction

  function automatic void add_burst_byte(input logic [7:0] value);
    burst_bytes.push_back(value);
  endfunction

  function automatic bit is_core_register(int target, logic [7:0] address);
    if (target == TargetTop)
      return address == AddrCommand || (address >= AddrSeed && address <= AddrSeed + 4) || address == AddrTwiddleData;
    if (target <= TargetAll)
      return address == AddrOffset0 || address == AddrOffset1 || address == AddrTwiddleData;
    return 1'b0;
  endfunction

  // requests are served one at a time and driven on falling edges, with one idle cycle after each
  // packet, and every byte carries a tag that finds the rising edge at which the design sampled it
  initial begin
    logic [7:0] bytes [$];
    int kind;
    int target;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    longint unsigned ready_edge;
    longint unsigned last_edge;
    longint unsigned last_tag;

    forever begin
      wait (posted > served);
      kind = request_kind.pop_front();
      target = request_target.pop_front();
      address = request_address.pop_front();
      value = request_value.pop_front();
      mask = request_mask.pop_front();

      bytes.delete();
      if (kind == OpBurst) begin
        while (burst_bytes.size() > 0)
          bytes.push_back(burst_bytes.pop_front());
      end else begin
        automatic bit write = kind == OpWrite || kind == OpWriteNow;
        automatic logic [31:0] data = write ? value : 32'h5aa5_3cc3;
        bytes.push_back({write, 3'(target), 4'h0});
        bytes.push_back(address);
        for (int k = 0; k < 4; k++)
          bytes.push_back(data[31 - 8 * k -: 8]);
      end

      if (kind == OpWrite && is_core_register(target, address)) begin
        ready_edge = 0;
        for (int node = 0; node < 5; node++)
          if ((target == node || (target == TargetAll && node < 4)) && edge_of(last_core_tag[node]) + CoreWriteSpacing > ready_edge)
            ready_edge = edge_of(last_core_tag[node]) + CoreWriteSpacing;
        wait_edge(ready_edge - 6);
      end

      // a read burst of another length may still have bytes 2 to 5 replaced, since a node cannot
      // know the length before byte 2 has passed it
      for (int k = 0; k < bytes.size(); k++) begin
        @(negedge clk_i);
        send_frame_o = 1'b1;
        send_data_o = bytes[k];
        replace = !bytes[0][7] && bytes[0][6:4] <= 3'(TargetTop) && k >= 2 && k <= 5;
        tag = (served + 1) * 16 + longint'(k);
      end
      @(negedge clk_i);
      send_frame_o = 1'b0;
      send_data_o = '0;
      replace = 1'b0;
      tag = 0;
      last_tag = (served + 1) * 16 + longint'(bytes.size() - 1);

      if ((kind == OpWrite || kind == OpWriteNow) && is_core_register(target, address))
        for (int node = 0; node < 5; node++)
          if (target == node || (target == TargetAll && node < 4))
            last_core_tag[node] = last_tag;

      if (kind == OpRead || kind == OpExpect) begin
        do
          @(posedge clk_i);
        while (edge_of(last_tag) == 0);
        last_edge = edge_of(last_tag);
        wait_edge(last_edge + Latency + 2);
        for (int k = 2; k < 6; k++) begin
          automatic int slot = int'((last_edge - 5 + k + Latency) % History);
          if (sent_tag[(last_edge - 5 + k) % History] != (served + 1) * 16 + longint'(k))
            fail("ring request bytes not found in the history");
          if (!seen_frame[slot])
            fail($sformatf("read of %s 0x%02h lost byte %0d", target_name(target), address, k));
          read_value = {read_value[23:0], seen_data[slot]};
        end
      end
      if (kind == OpExpect)
        expect_equal($sformatf("%s register 0x%02h", target_name(target), address), read_value & mask, value & mask);
      served++;
    end
  end

endmodule
