set level $::env(SLEW_LEVEL)
set timing_corners slow
switch -- $level {
  partition {
    source flow/acq_corr/settings.tcl
    set timing_corners slow
    source flow/common/views.tcl
  }
  top {
    source flow/acq_engine/settings.tcl
    set timing_corners slow
    source flow/acq_engine/views.tcl
  }
  default {
    error "unknown level $level"
  }
}
foreach name {SLEW_DB SLEW_SPEF} {
  if {![file exists $::env($name)]} {
    error "$::env($name) is missing"
  }
}

# sign-off's parasitics and functional constraints at the slow corner
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

# worst input transition on data and on clock nets
# a pin counts as clock where a clock reaches it, the inputs of clock buffers and register clock pins among them
set worst {data 0.0 clock 0.0}
set worst_pin {data - clock -}
set pins {data 0 clock 0}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
  dict incr pins $kind
  if {$slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
    dict set worst_pin $kind [get_full_name $pin]
  }
}
set out [open $::env(SLEW_OUT) w]
foreach kind {data clock} {
  if {[dict get $pins $kind] == 0} {
    error "no $kind pin has a slew"
  }
  set line [format "%s\t%s\tslow\t%d\t%.3f\t%s" $level $kind [dict get $pins $kind] [dict get $worst $kind] \
    [dict get $worst_pin $kind]]
  puts $out $line
  puts "worst $kind slew at the slow corner: [format %.3f [dict get $worst $kind]] ns at [dict get $worst_pin $kind],\
    [dict get $pins $kind] pins"
}
close $out

# pins over their own limit, the Liberty's or the constraints'
report_check_types -max_slew -violators -digits 3
