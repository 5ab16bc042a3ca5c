set close_mode shift
set close_corner fast
set close_input 5_8_close_shift_slow
set close_output 5_9_close_shift_fast
source flow/acq_engine/close.tcl
