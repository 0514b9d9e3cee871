# Port registers of cerredo_dprx: the phy input registers, whose D is reached from phy_rx_data
# through buffers, delay cells or inverters, and the registers that drive err_trigger and the status
# outputs through buffers or inverters. The clock report measures their window, and the flow's
# window round (flow/cerredo_dprx/eco.tcl) balances it. A Liberty view of every cell must be loaded.

proc is_repeater {master_name} {
  set cell [sta::find_liberty_cell $master_name]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# flops: a dict keyed by the instance names that count as registers. Returns the port registers'
# names and a list of problems, each a port that reaches no register or a missing port group.
proc port_registers {block flops} {
  set registers {}
  set problems {}
  set inputs 0
  foreach bterm [$block getBTerms] {
    if {![string match {phy_rx_data*} [$bterm getName]]} {
      continue
    }
    incr inputs
    set nets [list [$bterm getNet]]
    set found {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [$inst getName]]} {
          lappend found [$inst getName]
        }
      }
    }
    if {![llength $found]} {
      lappend problems "[$bterm getName] reaches no input register"
    }
    foreach register $found {
      if {$register ni $registers} {
        lappend registers $register
      }
    }
  }
  if {!$inputs} {
    lappend problems "no phy_rx_data port"
  }

  set outputs 0
  foreach bterm [$block getBTerms] {
    if {![string match {status_*} [$bterm getName]] && [$bterm getName] ne "err_trigger"} {
      continue
    }
    incr outputs
    set net [$bterm getNet]
    set register ""
    while {$register eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $flops [$inst getName]]} {
        set register [$inst getName]
      } elseif {[is_repeater [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set net [$input getNet]
          }
        }
      } else {
        break
      }
    }
    if {$register eq ""} {
      lappend problems "[$bterm getName] is not driven by a register"
    } elseif {$register ni $registers} {
      lappend registers $register
    }
  }
  if {!$outputs} {
    lappend problems "no err_trigger or status port"
  }
  return [list $registers $problems]
}
