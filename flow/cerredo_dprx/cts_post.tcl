set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_count 0

# leaf nets of a tree, the nets whose loads include a register
proc leaf_nets {net} {
  set leaves {}
  set feeds_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {![string match ICG* $master]} {
      set feeds_registers 1
    }
  }
  if {$feeds_registers} {
    lappend leaves $net
  }
  return $leaves
}

# SRAM clock pins on a buffer of their own, fed from the nearest net one level above the leaves
# The macro clock pins load 25 fF each and lie up to 40 um from the leaf buffers, so on a shared
# leaf they came 40 to 60 ps after the registers. A strong buffer beside the pins takes that load
# in place of the leaf stage.
set srams {}
foreach {iterm root} $::sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm $root
}
dict for {sram pins} $srams {
  lassign [$sram getLocation] x y
  set root [lindex $pins 1]
  set parent $root
  set best_distance -1
  foreach leaf [leaf_nets $root] {
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    set candidate [[[$leaf_driver getInst] findITerm A] getNet]
    if {$candidate eq "NULL"} {
      continue
    }
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set parent $candidate
      set best_distance $distance
    }
  }
  # built in odb, since insert_buffer stops on the parasitics that the tree step left (EST-0104)
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] sram_clkbuf_[incr sram_count]]
  set net [odb::dbNet_create $block sram_clknet_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach {iterm root} $pins {
    $iterm connect $net
  }
  set pin_box [[lindex $pins 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMin] - 2 * $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clock pins on [$buffer getName], fed from [$parent getName]"
}
global_connect

# port budgets follow the tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
