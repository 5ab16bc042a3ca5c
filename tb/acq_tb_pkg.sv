`timescale 1ns/1ps

package acq_tb_pkg;

  localparam int TargetTop = 4;
  localparam int TargetAll = 5;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrPll = 8'h01;
  localparam logic [7:0] AddrTopStatus = 8'h02;
  localparam logic [7:0] AddrCommand = 8'h03;
  localparam logic [7:0] AddrSeed = 8'h08;
  localparam logic [7:0] AddrOffset0 = 8'h01;
  localparam logic [7:0] AddrOffset1 = 8'h02;
  localparam logic [7:0] AddrPartStatus = 8'h03;
  localparam logic [7:0] AddrTwiddleAddr = 8'h10;
  localparam logic [7:0] AddrTwiddleData = 8'h11;

  // ID registers with the revision code in bits 7:4 cleared
  localparam logic [31:0] TopId = 32'h4143_5100;
  localparam logic [31:0] PartId = 32'h4143_5200;
  localparam logic [31:0] IdConstant = 32'hffff_ff0f;

  // the sum field's shift for each known revision code, at the data width of the test cases
  localparam int DataWidth = 14;
  localparam int SumShift [2] = '{2 * DataWidth - 5, 2 * DataWidth - 8};
  localparam int SumLimit = 4095;

  localparam logic [31:0] Locked = 32'h0000_0001;
  localparam logic [31:0] Busy = 32'h0000_0002;
  localparam logic [31:0] CoreReset = 32'h0000_0004;
  localparam logic [31:0] Running = 32'h0000_0008;
  localparam logic [31:0] Refused = 32'h0000_0010;
  localparam logic [31:0] DroppedClear = 32'h0000_8000;

  localparam logic [31:0] SeedMask [5] = '{32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff, 32'h00ff_ffff,
                                           32'hfff7_ffff};

  localparam int SlotCycles = 16608;

  localparam int OpWrite = 0;
  localparam int OpWriteNow = 1;
  localparam int OpRead = 2;
  localparam int OpBurst = 3;
  localparam int OpExpect = 4;

  int unsigned error_count;
  int unsigned check_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] expected);
    check_count++;
    if (seen !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  function automatic string target_name(int target);
    if (target == TargetTop)
      return "top";
    if (target == TargetAll)
      return "all partitions";
    return $sformatf("u_corr%0d", target);
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("p%0d r%0d slot %0d lags %0d %0d peaks %0d %0d sum %0d (0x%016h)",
                     record[63:62], record[61], record[60:56], record[55:47], record[46:38],
                     record[37:25], record[24:12], record[11:0], record);
  endfunction

endpackage
