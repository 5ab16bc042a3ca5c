# spare cells of a level: instance, master, location and orientation, and the ties on their inputs
proc write_spares {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file_name w]
  puts $out "instance\tmaster\tx_um\ty_um\torient\tties"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set ties {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[$driver getInst] getName] ni $ties} {
            lappend ties [[$driver getInst] getName]
          }
        }
      }
    }
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$inst getOrient] [expr {[llength $ties] ? [join $ties ,] : "-"}]]
  }
  close $out
}

# legalized spares stay where they are, and the flops join the untouchable cells once the tree is built
proc lock_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc freeze_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# a pin driven by a tie cell, such as a spare register's clock
proc tied {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
