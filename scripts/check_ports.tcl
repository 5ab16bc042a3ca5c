# port isolation of the routed partition
# CHECK_PORTS_DOCTOR moves one internal load onto the net ahead of an output's port buffer, as the negative run
source flow/acq_corr/ports.tcl

set database $::env(CHECK_PORTS_DB)
if {![file readable $database]} {
  puts "FAIL missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

if {[info exists ::env(CHECK_PORTS_DOCTOR)]} {
  set bterm [$block findBTerm $::env(CHECK_PORTS_DOCTOR)]
  set buffer [[lindex [net_driver [$bterm getNet]] 0] getInst]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [net_loads $input] {
    set inst [$iterm getInst]
    if {$inst ne $buffer} {
      set load [lindex [net_loads [[$inst findITerm X] getNet]] 0]
      $load disconnect
      $load connect $input
      puts "doctored: [[$load getInst] getName] moved onto the input of [$buffer getName]"
      break
    }
  }
}

set outputs 0
set inputs 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    incr outputs
  } else {
    incr inputs
  }
}
set faults [port_faults]
foreach fault $faults {
  puts "FAIL $fault"
}
puts "ports: $outputs outputs and $inputs inputs, [llength $faults] faults"
if {[llength $faults] || $outputs == 0} {
  puts "port isolation: FAIL"
  exit 1
}
puts "port isolation: pass"
