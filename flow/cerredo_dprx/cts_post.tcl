# SRAM clock pins onto the nearest leaf of their own tree
proc leaf_nets {net} {
  set leaves {}
  set feeds_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } else {
      set feeds_registers 1
    }
  }
  if {$feeds_registers} {
    lappend leaves $net
  }
  return $leaves
}

foreach {iterm root} $::sram_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
}

# port budgets follow the tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
