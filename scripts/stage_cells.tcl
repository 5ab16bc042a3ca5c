set stages $::env(STAGE_CELLS_DBS)
set out $::env(STAGE_CELLS_OUT)
file delete $out

# cells of each stage, against the stage before it at the same level
# a cell that keeps its name and changes master counts as resized, not as removed and added
set rows {}
set failures 0
set level ""
foreach entry $stages {
  lassign [split $entry :] stage_level path
  set stage [file rootname [file tail $path]]
  if {$stage_level ne $level} {
    set level $stage_level
    set before ""
  }
  if {![file readable $path]} {
    puts "FAIL  $level $stage: $path is missing"
    incr failures
    set before ""
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    # a half-read database is left in memory, since destroying it aborts the tool
    puts "FAIL  $level $stage: $path is unreadable ($message)"
    incr failures
    set before ""
    continue
  }

  set masters {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    dict set masters [$inst getName] [list [$master getName] [$master getType]]
  }
  odb::dbDatabase_destroy $db

  if {$before eq ""} {
    lappend rows [list $level $stage [dict size $masters] - - - - -]
    set before $masters
    continue
  }
  set added 0
  set fill 0
  set diodes 0
  set resized 0
  dict for {name master} $masters {
    if {![dict exists $before $name]} {
      incr added
      switch -glob [lindex $master 1] {
        CORE_ANTENNACELL { incr diodes }
        CORE_SPACER - CORE_WELLTAP - ENDCAP* { incr fill }
      }
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $master 0]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $masters $name]} {
      incr removed
    }
  }
  lappend rows [list $level $stage [dict size $masters] $added $fill $diodes $removed $resized]
  set before $masters
}

if {$failures} {
  puts "FAIL  stage cells: $failures of [llength $stages] databases not read"
  exit 1
}

# table
set format "%-10s %-22s %8s %8s %8s %8s %8s %8s"
set lines [list "# cells that each stage adds, written by scripts/stage_cells.tcl" \
  "# added counts fill and tap cells (fill) and antenna diodes (diodes) as well" \
  [format $format level stage cells added fill diodes removed resized]]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "PASS  stage cells: [llength $stages] databases read"
