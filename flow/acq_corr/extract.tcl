# cut resistances from the technology LEF
# the platform's RC settings overwrite them in the database with values ten times lower, which hides the via
# resistance of the clock and hold paths
set lef [open $tech_lef]
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set type ""
  }
  regexp {^\s+TYPE (\S+)} $line -> type
  if {$type eq "CUT" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $lef

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
if {[info exists extract_cap_scale]} {
  adjust_rc -cc_factor $extract_cap_scale -gndc_factor $extract_cap_scale
}
set spef $build_dir/extract_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef
