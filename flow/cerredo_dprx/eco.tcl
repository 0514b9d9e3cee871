source $::env(FLOW_VARS)
source [file join [file dirname [info script]] eco_routing.tcl]
set mode $::env(FLOW_ECO_MODE)
set repair $::env(FLOW_ECO_REPAIR)
set routed [info exists ::env(FLOW_ECO_ROUTE)]

# both corners, each with the SRAM views
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ECO_IN)
# a net named as an instance is renamed in the database, since the netlist that sign-off writes from
# it must be legal Verilog
source [file join [file dirname [info script]] views_names.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

# One mode a session. A later read_sdc would keep the exceptions of the one before, and the
# functional modes cut the very apb to link hold paths that shift times.
set ::clock_tree_built 1
set ::both_corners {slow fast}
read_sdc constraints/$mode.sdc
# Shift times the apb to link capture paths at the scan clock's period, while both functional modes
# bound them at 1 ns without clock latency. A shift hold repair is held to that bound as well, since
# unbounded it pushed 193 of them 433 ps past it.
if {$mode eq "shift" && $repair eq "hold"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_link]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_apb]
}

# extracted parasitics, one set for both corners as in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(FLOW_ECO_OUT)].$mode.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# A closing round on the routed database repairs only a miss, up to the flow's margin, and routes
# what it changed itself. Each repair costs a detailed route of the whole block.
set worst [sta::time_sta_ui [sta::worst_slack_cmd [expr {$repair eq "hold" ? "min" : "max"}]]]
# A pin over its slew or capacitance limit is a miss as well, since the route of the block after the
# last repair moves slews (run 12: one pin 8 ps over the SS slew limit that no round had seen).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical pins over their slew or capacitance limit in $mode"
# The database is copied rather than written, since extraction drops the router's patches from the
# wires (14,293 M2 min-area markers and 10 wires missing from the GDS when it was written).
if {$routed && $repair ne "ports" && $worst >= 0 && $electrical == 0} {
  puts "eco: worst $repair slack [format %.2f $worst] ps in $mode, nothing to repair"
  file copy -force $::env(FLOW_ECO_IN) $::env(FLOW_ECO_OUT)
  exit
}

# repair with every unchanged cell held, so that only new and resized cells move. The fillers go
# first, since the snapshot below must name only cells that outlive the repair.
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# the pins of each signal net, to find the nets whose pins the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
eco_routing_layers
global_route -start_incremental
# with a margin in a closing round, since its route moves the slews again
if {$repair in {hold setup}} {
  if {$routed} {
    repair_design -slew_margin 10 -cap_margin 10
  } else {
    repair_design
  }
}
if {$repair eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} elseif {$repair eq "setup"} {
  # no buffer removal, which would undo another mode's hold repair (and crashed in a closing round)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
} elseif {$repair eq "ports"} {
  # A buffer between every input port and the logic it meets, where the port's only load is no buffer
  # or hold delay cell. The flow's port buffering ran before scan stitching, when the scan inputs had
  # no load, and it leaves out the clock inputs, so these met their logic directly. Each buffer stands
  # beside its port.
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        continue
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
    set cell BUFx4_ASAP7_75t_SL
    if {[$net getSigType] ne "CLOCK"} {
      set cell BUFx2_ASAP7_75t_L
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    incr buffered
  }
  puts "eco: $buffered input ports buffered"
} elseif {$repair eq "balance"} {
  # In test mode the apb and link trees both carry scan_clk, and the apb tree, three levels deep,
  # reached its registers about 130 ps (FF) before the link tree, so every apb to link capture path
  # missed hold in shift. Clock buffers after the apb test mux delay the whole apb tree until its
  # mean arrival at the fast corner comes within half a stage of the link tree's. In the functional
  # modes the apb side crosses to the link side only under bounds that ignore clock latency, and
  # its port budgets follow its mean arrival.
  set mux [$block findInst u_clocks.u_apb_mux.u_cell]
  set root [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] x y
  set stage 0.0
  for {set count 0} {$count < 24} {incr count} {
    set link [dict get [lindex [::clock_arrival::measure clk_link] 2] fast]
    set apb [dict get [lindex [::clock_arrival::measure clk_apb] 2] fast]
    set gap [expr {($link - $apb) * 1e12}]
    puts [format "eco: apb tree %.1f ps before the link tree at FF, %d balance buffers" $gap $count]
    if {$count > 0} {
      set stage [expr {($first - $gap) / $count}]
    } else {
      set first $gap
    }
    if {$gap <= $stage / 2.0} {
      break
    }
    insert_buffer -net [$root getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name apb_balance_$count -net_name apb_balance_net_$count
  }
} elseif {$repair eq "window"} {
  # The port registers (phy input, trigger and status registers) stay within 25 ps of their mean
  # arrival at SS and FF, with the trigger and status registers on a branch matched to the input
  # registers (architecture plan, Clock tree). Nothing in the tree builder aims at that: in run 21
  # four status registers shared a leaf that came 17 ps after the other output registers, 29 ps
  # after the mean at FF. Each port register more than WINDOW_AIM from the mean of the others
  # (FF, on the routed and extracted database) moves its clock pin to the leaf of its own tree (the
  # nets below the same gate or mux, through buffers only) that suits it best: the leaf whose
  # registers arrive nearest that mean, one picosecond of mismatch weighing as much as 3 um from
  # the leaf's driver, since the new wire adds delay that the leaf's registers do not show. The aim
  # is half the window, so that the routed result keeps a margin: at 10 ps, a trial on run 21 moved
  # the lane 0 input registers, 10.6 ps early, to leaves 40 to 68 um away.
  source [file join [file dirname [info script]] .. .. scripts port_registers.tcl]
  set aim 12.5
  # latency of each register's active edge at FF, midway between early and late, in ps
  set arrival {}
  lassign [::clock_arrival::measure clk_link] name pins means
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set arrival [$inst getName] [expr {[dict get $corners fast] * 1e12}]
    }
  }
  lassign [port_registers $block $arrival] ports problems
  if {[llength $problems]} {
    error "eco: port registers: [join $problems {; }]"
  }
  proc mean_of {arrival names} {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $arrival $name]}]
    }
    return [expr {$sum / [llength $names]}]
  }
  proc window_of {arrival names} {
    set mean [mean_of $arrival $names]
    set window 0.0
    foreach name $names {
      set window [expr {max($window, abs([dict get $arrival $name] - $mean))}]
    }
    return $window
  }
  puts [format "eco: %d port registers, mean %.1f ps, window %.1f ps at FF" [llength $ports] \
    [mean_of $arrival $ports] [window_of $arrival $ports]]
  # the root of a clock net: up through buffers to the first net driven by anything else
  proc clock_root {net} {
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set input [[$driver getInst] findITerm A]
      if {[$input getNet] eq "NULL"} {
        return $net
      }
      set net [$input getNet]
    }
  }
  proc buffer_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets {*}[buffer_tree [$output getNet]]
        }
      }
    }
    return $nets
  }
  set moved 0
  foreach name $ports {
    set others [lsearch -all -inline -exact -not $ports $name]
    set target [mean_of $arrival $others]
    set late [dict get $arrival $name]
    if {abs($late - $target) <= $aim} {
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_cost -1
    foreach net [buffer_tree [clock_root $leaf]] {
      set sinks {}
      foreach iterm [$net getITerms] {
        set sink [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && $sink ne $name && [dict exists $arrival $sink]} {
          lappend sinks $sink
        }
      }
      if {![llength $sinks]} {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      set expected [mean_of $arrival $sinks]
      set cost [expr {abs($expected - $target) + $distance / 3.0}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_expected $expected
        set best_distance $distance
      }
    }
    if {$best eq "" || $best eq $leaf || abs($best_expected - $target) >= abs($late - $target)} {
      puts [format "eco: %s at %.1f ps against %.1f ps, no better leaf" $name $late $target]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "eco: %s at %.1f ps against %.1f ps, from %s to %s (registers there at %.1f ps, driver %.1f um away)" \
      $name $late $target [$leaf getName] [$best getName] $best_expected $best_distance]
    dict set arrival $name $best_expected
    incr moved
  }
  puts [format "eco: %d port registers moved, window %.1f ps at FF expected" $moved [window_of $arrival $ports]]
} else {
  error "eco: unknown repair $repair"
}
# a cell that the repair removed is looked up by name and skipped
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# The wires of every net whose pins were added, removed, resized or moved are taken off, and the
# incremental global route gives those nets new guides while every other net keeps its wires and
# guides. Detailed routing follows once after the last round (eco_route.tcl).
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_before [$net getName]] || [dict get $net_before [$net getName]] ne [net_pins $net])} {
    dict set touched $net 1
  }
}
set destroyed 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched by the repair, wires of $destroyed taken off"
global_route -end_incremental
global_connect
check_placement
if {!$routed} {
  write_db $::env(FLOW_ECO_OUT)
  exit
}

# routed in the round, and timed again on the routed database
eco_detailed_route [file rootname $::env(FLOW_ECO_OUT)]_drc.rpt
write_db $::env(FLOW_ECO_OUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
