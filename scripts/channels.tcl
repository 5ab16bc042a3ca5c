source flow/acq_engine/settings.tcl

set database $::env(CHANNELS_DB)
set channel_limit 30.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
  upvar failures failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc inside {box channel} {
  lassign $channel x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
if {[llength $partitions] != 4} {
  puts "FAIL  [llength $partitions] partitions of $partition_master, wanted 4 in one row"
  error "channels not measured on $database"
}

# channel outlines
# a channel spans the gap between neighbouring outlines over the height that both share
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set name "[$west getName]-[$east getName]"
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y1 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set y2 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  if {$x2 < $x1 || $y2 <= $y1} {
    verdict 0 "$name: outlines overlap or do not face each other"
    continue
  }
  set width [microns [expr {$x2 - $x1}]]
  verdict [expr {$width <= $channel_limit}] [format "%s: %.2f um wide, limit %.0f um" $name $width $channel_limit]
  if {$x2 > $x1} {
    dict set channels $name [list $x1 $y1 $x2 $y2]
  }
}

# cells
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    continue
  }
  dict for {name channel} $channels {
    if {[inside [$inst getBBox] $channel]} {
      dict lappend cells $name [$inst getName]
    }
  }
}
dict for {name channel} $channels {
  set found [expr {[dict exists $cells $name] ? [dict get $cells $name] : {}}]
  set text "$name: [llength $found] instances [join [lrange $found 0 4] {, }]"
  verdict [expr {![llength $found]}] [string trim $text]
}

# signal wires
# every routed shape of every net but the supplies, vias included
set item [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set wires {}
set shape_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $item begin $wire
    while {[$item getNextPath $path]} {
      while {[$item getNextShape $segment]} {
        incr shape_count
        set shape [$segment cget -shape]
        dict for {name channel} $channels {
          if {[inside $shape $channel]} {
            dict set wires $name [$net getName] [[$segment cget -layer] getName]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shape_count
      dict for {name channel} $channels {
        if {[inside $box $channel]} {
          dict set wires $name [$net getName] special
        }
      }
    }
  }
}
if {!$shape_count} {
  puts "FAIL  no routed signal shapes in $database"
  error "channels not measured on $database"
}
dict for {name channel} $channels {
  set nets [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}]
  set listed [lmap {net layer} [lrange $nets 0 7] {string cat $net " (" $layer ")"}]
  set text "$name: [dict size $nets] signal nets routed through it [join $listed {, }]"
  verdict [expr {![dict size $nets]}] [string trim $text]
}
puts "$shape_count signal shapes searched"

if {$failures} {
  error "$failures channel checks failed on $database"
}
