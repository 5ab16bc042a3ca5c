set close_mode shift
set close_corner slow
set close_input 5_7_close_func_fast
set close_output 5_8_close_shift_slow
source flow/acq_engine/close.tcl
