source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/5_10_clock_pins.odb

# fill
# plain fill cells only, since the decap cells break the Metal1 spacing rules beside routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# net names
# the scan stitch moves the scan outputs of the chains through the partitions to other nets, and the old nets keep
# the ports' names, which the netlist would write as second drivers of those ports
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name [$net getName]
    $net rename "[string map {[ _ ] {}} $name]_inner"
    puts "net $name renamed [$net getName]"
  }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
