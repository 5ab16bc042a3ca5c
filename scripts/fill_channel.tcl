source flow/acq_engine/settings.tcl

# a copy of the final top with a wide channel, a buffer in another and a wire across the third, which the channel
# check must refuse
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first channel widened by 20 um
set west [$block findInst u_corr0]
$west setPlacementStatus PLACED
$west setLocation [expr {[[$west getBBox] xMin] - 20 * $dbu}] [[$west getBBox] yMin]
$west setPlacementStatus FIRM

# a buffer in the second channel
set east [[$block findInst u_corr1] getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] channel_buffer]
$buffer setLocation [expr {[$east xMax] + 5 * $dbu}] [expr {[$east yMin] + 400 * $dbu}]
$buffer setPlacementStatus PLACED

# a Metal3 wire across the third channel
set east [[$block findInst u_corr2] getBBox]
set net [odb::dbNet_create $block channel_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
set y [expr {[$east yMin] + 600 * $dbu}]
$encoder addPoint [expr {[$east xMax] - 10 * $dbu}] $y
$encoder addPoint [expr {[$east xMax] + 30 * $dbu}] $y
$encoder end

file mkdir build/targets/negative
write_db build/targets/negative/filled_channels.odb
