source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell count at synthesis
proc count_cells {block} {
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
  return [list $cells $buffers]
}

lassign [count_cells $block] cells buffers
puts "synthesized cells: $cells, of which $buffers buffers"

# abc buffers
# the mapper's buffers are sized for a guessed load, so they go now and repair buffers the placed nets
remove_buffers
lassign [count_cells $block] cells buffers
puts "cells without the mapper's buffers: $cells"

# the top's own area
# its cells, SRAMs and the front-end macro, without the partitions
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
  set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# outline
# the partitions stand in one row along the north edge, and the core outside that row and its channels held the
# top's own area at the target utilization at RTL freeze. That core width is kept, since the die is fixed at freeze
# and the specification's die limit leaves no site to spare; a later netlist only moves the utilization.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set channel [expr {floor($channel_width / $site_width) * $site_width}]
set row_span [expr {4 * $partition_width + 3 * $channel}]
set core_area [expr {$own_area / ($top_utilization / 100.0) + $row_span * $partition_height}]
set sized_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_width 3557.76
puts [format "core width %.2f um, fixed at freeze; %.2f um for this netlist at the target utilization" $core_width \
  $sized_width]

# each end of the row keeps a gap for the supply straps that join the partitions' grid to the strip's
if {$core_width < ($row_span + 2 * $row_end_gap)} {
  error "a core of $core_width um leaves no gap for the straps at the ends of the partition row"
}
set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set top_area [expr {$core_width * $core_height - $row_span * $partition_height}]
puts [format "outline: own area %.0f um2, partition row %.1f x %.1f um, core %.1f x %.1f um, die %.1f x %.1f um" \
  $own_area $row_span $partition_height $core_width $core_height $die_width $die_height]
puts [format "strip below the partitions: %.1f um, top utilization %.1f%%" \
  [expr {$core_height - $partition_height}] [expr {100.0 * $own_area / $top_area}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# routing tracks
# tracks on the cells' own grid, 0.48 across and 0.42 up, instead of the platform's Metal5 pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# tie cells
# synthesis leaves one tie cell for each constant, up to 1,474 loads with the SRAMs' masks and the reset pins of flops
# without a reset, so each load gets a tie of its own, after the outline so that the outline keeps its size
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

write_db $build_dir/2_1_floorplan.odb
