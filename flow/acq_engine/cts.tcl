source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/3_3_detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# the tree builder would give them a macro tree of their own, so they are hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_CLK $pin] && ![string match *BIST* $pin] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# partition core clock pins off the tree
# the tree builder stops on the macro pin that drives the core clock when it balances a macro tree, so the
# partitions get a branch of their own from the clock mux and are balanced against the registers by hand
set partitions [lmap index {0 1 2 3} {$block findInst u_corr$index}]
set core_root [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
foreach partition $partitions {
  [$partition findITerm core_clk_i] disconnect
}

# forwarded clock off the tree
# its port buffer is hung on the leaf that clocks the tracking link registers once the tree stands
set forward_buffer ""
foreach iterm [[[$block findBTerm core_clk_o] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_buffer [$iterm getInst]
  }
}
if {$forward_buffer eq "" || [[$forward_buffer findITerm A] getNet] ne $core_root} {
  error "core_clk_o has no port buffer on the core clock"
}
set forward_input [$forward_buffer findITerm A]
$forward_input disconnect

# register trees
# the kit's fanout limit of 8 holds on clock nets too, and the clock muxes stay fixed beside the macro's clock pins,
# where the tree builder would otherwise move them to the middle of their loads
set muxes [list [$block findInst u_core_clock_mux.u_cell] [$block findInst u_sample_clock_mux.u_cell]]
foreach mux $muxes {
  $mux setPlacementStatus FIRM
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -no_insertion_delay

# test clock inputs
# the test muxes take the ring clock from the trunk above its tree, so that the ring tree can be delayed to the
# core tree in shift without delaying the core tree as well
set ring_root [$block findInst clkbuf_0_ring_clk_i]
if {$ring_root eq "NULL"} {
  error "no root buffer on the ring clock tree"
}
set ring_trunk [[$ring_root findITerm A] getNet]
foreach mux $muxes {
  set test_input [$mux findITerm A1]
  $test_input disconnect
  $test_input connect $ring_trunk
}

# partition branch
# a root buffer beside the mux drives the four partition clock pins, and the next stage builds their tree in a
# session of its own, since a second tree in one session stops on the builder's delay tables
lassign [[$block findInst u_core_clock_mux.u_cell] getLocation] mux_x mux_y
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] core_clk_partitions]
set branch_net [odb::dbNet_create $block core_clk_partitions_x]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $core_root
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation $mux_x $mux_y
$branch_root setPlacementStatus PLACED
global_connect
foreach partition $partitions {
  [$partition findITerm core_clk_i] connect $branch_net
}
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}

write_db $build_dir/4_1_cts.odb
