set eco_mode func
set eco_input 5_2_detail_route
set eco_output 5_3_eco_func
source flow/acq_engine/eco.tcl
