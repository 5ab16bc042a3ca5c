# one level's database timed at one mode and corner, on this flow's extraction with sign-off's capacitance scale;
# sourced by the stage and change timing reports, which take the level, database, mode and corner from the
# environment
set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set database $::env(TIMING_DB)
set timing_corners [list $corner]
if {$level eq "partition"} {
  source flow/acq_corr/settings.tcl
  set timing_corners [list $corner]
  source flow/common/views.tcl
} else {
  source flow/acq_engine/settings.tcl
  set timing_corners [list $corner]
  source flow/acq_engine/views.tcl
}
if {![file exists $database]} {
  error "$database is missing"
}

read_db $database
set extract_cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
source flow/acq_corr/extract.tcl
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $sdc_file

