set eco_mode shift
set eco_input 5_3_eco_func
set eco_output 5_4_eco_shift
source flow/acq_engine/eco.tcl
