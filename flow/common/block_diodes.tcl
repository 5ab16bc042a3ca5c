# diodes at the hardened blocks
# A partition's abstract gives no antenna areas, so check_antennas cannot judge a net that crosses its edge. An SRAM's
# LEF gives its own wire only as a partial area, which check_antennas leaves out of a net's ratio, while the strict
# deck, reading the SRAM's layout, adds it. A block's drivers join a net only at the pin's layer, so
# a gate that a block drives sees the lower metal of its route without a driver. An
# sg13g2_antennanp therefore stands beside each input of each block, clocks and tied inputs included, and beside each
# standard cell input that a block's output drives. A new route moves such faults from net to net, so none is left to
# repair_antennas.
# Each diode is named after the pin that it guards and put over it, so that the legalization that follows moves it to
# the nearest free sites. A pin whose diode stands on its net already takes no other, so the stages after global
# route call this again and guard the gates that their repairs put behind a block.
# Each level's settings list its blocks in ::block_diode_sets, one {MASTERS PREFIX SKIP_PINS} for each kind of block;
# SKIP_PINS lists masks of block pins that take none. Returns the number of diodes added.
proc hardened_block_diodes {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set added {}
  foreach set $::block_diode_sets {
    lassign $set masters prefix skip_pins
    lappend added [block_diodes $block $diode_master $masters $prefix $skip_pins]
  }
  puts "diodes added beside the hardened blocks' inputs and the gates that they drive: [join $added { }]\
    ([join [lmap set $::block_diode_sets {lindex $set 1}] { }])"
  return [tcl::mathop::+ {*}$added]
}

proc block_diodes {block diode_master masters prefix skip_pins} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      set skip 0
      foreach mask $skip_pins {
        if {[string match $mask $pin]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr count [block_diode $block $diode_master $net $iterm $prefix]
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getIoType] eq "INPUT" && ![$master isBlock]
            && [$master getType] ne "CORE_ANTENNACELL"} {
          incr count [block_diode $block $diode_master $net $load $prefix]
        }
      }
    }
  }
  return $count
}

# one diode named after the pin, unless it stands on the net already: 1 if added
# a repair that buffered the net may have left the diode of that name on the other side; the new one then takes a
# suffix
proc block_diode {block diode_master net iterm prefix} {
  set base [regsub -all {[^A-Za-z0-9_]} "${prefix}_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  set name $base
  for {set suffix 1} {[set diode [$block findInst $name]] ne "NULL"} {incr suffix} {
    if {[[$diode findITerm A] getNet] eq $net} {
      return 0
    }
    set name ${base}_$suffix
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return 1
}
