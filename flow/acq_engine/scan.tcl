source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/2_3_pins.odb
read_sdc $sdc_file

# scan flops
# the swap comes before the power grid, since scan_replace fails on a database that has one
scan_replace

set plain 0
set scanned 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scanned
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan flops: $scanned, plain flops: $plain"
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db $build_dir/2_4_scan.odb
