source flow/acq_corr/settings.tcl

# one corner a session, since a view written with several corners loaded takes the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
set timing_corners [list $corner]
source flow/common/views.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $build_dir/$stage.odb
if {$stage eq "6_final"} {
  # capacitance scaled by corner as sign-off extracts it
  set extract_cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  source flow/acq_corr/extract.tcl
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# functional constraints without drivers and loads
# write_timing_model counts the clock port's driving cell into every arc, and an output's load into its arc on top
# of the load index, so set_driving_cell and set_load do nothing here. The clock ports take the slew of the top's
# sg13g2_buf_8 beside them, which drives the pin's 0.09 pF, instead of an ideal edge, which had made the view up to
# 0.17 ns faster than the flat netlist.
proc set_driving_cell {args} {}
proc set_load {args} {}
# one view serves both of the top's modes, so it is written with both test controls free
set ::env(SDC_MODE) view
set ::clock_tree_built 1
read_sdc $sdc_file
set clock_slew [dict get {slow 0.09 typ 0.06 fast 0.04} $corner]
set_input_transition $clock_slew [get_ports {core_clk_i ring_clk_i}]

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/${design}_$corner.lib

# on-chip variation inside the partition
# write_timing_model reads every delay without the derates, so a check at an input pin leaves out the variation of the
# partition's own data path and clock tree. The worst slack of each check is taken with and without the derates, and
# the difference is added to the view's constraint for that pin, clock pin, edge and check.
proc worst_slacks {} {
  set slacks {}
  foreach clock [all_clocks] {
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      foreach {edge from_option} {rise -rise_from fall -fall_from} {
        foreach {check side} {setup max hold min} {
          set path [lindex [find_timing_paths $from_option $port -to $clock -path_delay $side -group_path_count 1] 0]
          if {$path eq ""} {
            dict set slacks "$name\t$clock_pin\t$check\t$edge" none
          } else {
            dict set slacks "$name\t$clock_pin\t$check\t$edge" [$path slack]
          }
        }
      }
    }
  }
  return $slacks
}

# the written view's constraints are scalars, taken at an input slew of zero, so setup also gets the slew that the
# top may bring to a partition pin
set slew_budget [dict get {slow 0.40 typ 0.25 fast 0.15} $corner]
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $slew_budget $data_inputs
set_input_transition -min 0.0 $data_inputs
set derated [worst_slacks]

set_input_transition 0.0 $data_inputs
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set plain [worst_slacks]

set offsets_file $build_dir/abstract/${design}_$corner.ocv
set offsets [open $offsets_file w]
dict for {key slack} $derated {
  set plain_slack [dict get $plain $key]
  if {$slack eq "none" || $plain_slack eq "none"} {
    puts $offsets "$key\tnone"
  } else {
    puts $offsets "$key\t[format %.5f [expr {($plain_slack - $slack) * 1e9}]]"
  }
}
close $offsets
exec python3 flow/acq_corr/fold_ocv.py $build_dir/abstract/${design}_$corner.lib $offsets_file >@ stdout

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
