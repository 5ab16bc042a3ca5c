`timescale 1ns/1ps

module track_monitor (
  input logic        clk_i,
  input logic        core_rst_ni,
  input logic        valid_i,
  input logic [63:0] data_i,
  input logic        ready_i
);

  import acq_tb_pkg::*;

  bit judge = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned stalled_cycles = 0;
  int unsigned taken = 0;
  logic [63:0] record_data [$];
  longint unsigned record_cycle [$];

  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  bit reset_pending = 1'b0;
  bit reset_seen = 1'b0;
  realtime last_edge = 0.0;
  longint unsigned last_transfer = 0;
  bit clock_seen = 1'b0;

  always @(negedge core_rst_ni)
    reset_pending = 1'b1;

  // a reset or a stopped clock since the last edge ends any stall, and a reset is judged from the
  // edge after the one at which it was first seen
  always @(posedge clk_i) begin
    automatic bit fresh = reset_pending || !core_rst_ni || $realtime - last_edge > 20.0;
    reset_pending = 1'b0;
    last_edge = $realtime;

    // the first edge is not judged, since a two-state simulation applies no core reset before it
    if (judge && clock_seen) begin
      if (!core_rst_ni && reset_seen && valid_i)
        fail("trk_valid_o is high while core_rst_ni is low");
      if (stalled && !fresh) begin
        stalled_cycles++;
        if (!valid_i)
          fail($sformatf("trk_valid_o fell without a transfer, record %s", record_text(stalled_data)));
        else if (data_i != stalled_data)
          fail($sformatf("trk_data_o changed while stalled, from %s to %s", record_text(stalled_data),
                         record_text(data_i)));
      end
      if (valid_i && ready_i && core_rst_ni) begin
        if (last_transfer + 1 == cycle && !fresh)
          fail($sformatf("records transferred in two consecutive cycles, the second %s", record_text(data_i)));
        last_transfer = cycle;
        record_data.push_back(data_i);
        record_cycle.push_back(cycle);
        taken++;
      end
    end

    reset_seen = !core_rst_ni;
    stalled = valid_i && !ready_i && core_rst_ni && clock_seen;
    clock_seen = 1'b1;
    stalled_data = data_i;
    cycle <= cycle + 1;
  end

  function automatic int pending();
    return record_data.size();
  endfunction

  function automatic void take(output logic [63:0] data, output longint unsigned at_cycle);
    data = record_data.pop_front();
    at_cycle = record_cycle.pop_front();
  endfunction

endmodule
