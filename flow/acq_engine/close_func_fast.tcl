set close_mode func
set close_corner fast
set close_input 5_6_close_func_slow
set close_output 5_7_close_func_fast
source flow/acq_engine/close.tcl
