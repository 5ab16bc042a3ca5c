set close_mode func
set close_corner slow
set close_input 5_5_eco_slew
set close_output 5_6_close_func_slow
source flow/acq_engine/close.tcl
