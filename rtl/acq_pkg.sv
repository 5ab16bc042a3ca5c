package acq_pkg;

  localparam int DATA_WIDTH = 14;

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = value[9 - i];
    end
  endfunction

endpackage
