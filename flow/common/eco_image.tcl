# the change of release 1.3 in metal only: the used spare cells and the nets routed again, around the patch
set level $::env(IMAGE_LEVEL)
source flow/$level/settings.tcl
read_db $build_dir/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the nets that scripts/eco_report.py found routed again: the patch's, and those that the router moved beside them
set patch_nets {}
set router_nets {}
set in [open $::env(IMAGE_NETS)]
while {[gets $in line] >= 0} {
  if {[string index $line 0] eq "#" || [string match "net\t*" $line]} {
    continue
  }
  lassign [split $line \t] name by
  if {$by eq "patch"} {
    lappend patch_nets $name
  } else {
    lappend router_nets $name
  }
}
close $in
if {![llength $patch_nets]} {
  error "no patched nets in $::env(IMAGE_NETS)"
}

# cells and wires dimmed, the used spares and the patched nets highlighted in the first colour, the nets that the
# router moved in the second
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
proc glob_quote {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}
set x1 inf
set y1 inf
set x2 -inf
set y2 -inf
foreach name $patch_nets {
  select -type Net -name [glob_quote $name] -highlight 0
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
foreach name $router_nets {
  select -type Net -name [glob_quote $name] -highlight 1
}
set used 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch] && ![string match *_tie_* [$inst getName]]} {
    select -type Inst -name [glob_quote [$inst getName]] -highlight 0
    incr used
  }
}
puts "highlighted [llength $patch_nets] patched nets, [llength $router_nets] nets moved by the router, $used used spares"

# the patch's neighbourhood with 30 um around it
set margin [expr {30 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {double($value) / $dbu}
}]
set image [file normalize $build_dir/${level}_eco.png]
save_image -area $area -width 1200 $image
if {![file exists $image]} {
  error "no image written to $image"
}
puts "written $image, area $area um"
