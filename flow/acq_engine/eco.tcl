source flow/acq_engine/settings.tcl

# one session a corner, as sign-off times them
# each round is the closing stages' session run twice on one mode: the slow corner repairs slew, capacitance, setup
# and hold, then the fast corner repairs hold on its result. The rounds keep the flow's margin on the scan ports.
foreach {corner input output} [list slow $eco_input ${eco_output}_slow fast ${eco_output}_slow $eco_output] {
  exec env ECO_ROUND=1 CLOSE_MODE=$eco_mode CLOSE_CORNER=$corner CLOSE_INPUT=$input CLOSE_OUTPUT=$output \
    TOP_BUILD=$build_dir openroad -exit -no_init -threads [thread_count] flow/acq_engine/close.tcl >@ stdout 2>@ stderr
}
