# tie cells at the hardened blocks
# A diode beside a block's pin protects the gates behind it only from the layer on which the route joins it, and a
# tie cell that placement left far from the pin makes the tied net long, on whatever layers the router takes. Each
# tie cell that drives only a block's input, and diodes, is therefore put over the pin, as its diode is, so that
# legalization sets both beside it and the net stays short. The blocks are those of ::block_diode_sets
# (flow/common/block_diodes.tcl). Returns the number of tie cells moved.
proc hardened_block_ties {} {
  set block [ord::get_db_block]
  set moved 0
  foreach set $::block_diode_sets {
    lassign $set masters prefix skip_pins
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $masters} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set ties {}
        set others 0
        foreach other [$net getITerms] {
          set master [[$other getInst] getMaster]
          if {$other eq $iterm || [$master getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          if {[string match sg13g2_tie* [$master getName]]} {
            lappend ties [$other getInst]
          } else {
            incr others
          }
        }
        if {[llength $ties] != 1 || $others != 0 || [[lindex $ties 0] getPlacementStatus] ne "PLACED"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        [lindex $ties 0] setLocation $x $y
        incr moved
      }
    }
  }
  puts "tie cells moved beside the hardened blocks' tied inputs: $moved"
  return $moved
}
