// revision code of the engine, read in bits 7:4 of every ID register; it sets the sum field's scale
// (interface specification, section Revision code); 1 from release 1.3, and the synthesis of the
// release 1.2 base that release 1.3 is built on in metal only defines ACQ_REVISION=0
`ifndef ACQ_REVISION
`define ACQ_REVISION 1
`endif

package acq_pkg;

  localparam int DATA_WIDTH = 14;
  localparam int REVISION = `ACQ_REVISION;

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = value[9 - i];
    end
  endfunction

endpackage
