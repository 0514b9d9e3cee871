# clock wires are estimated on M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# map gate, one copy for each row of map macros
# One gate clocks all eight map engines and their SRAMs, spread over the 135 um of the map columns.
# Its branch then came out two levels deeper than the rest of the tree: the map engines' registers
# arrived at 327 to 356 ps at SS, against 280 to 326 ps for every other register. Each row of two
# map engines (one lane) gets a copy of the gate with the same clock, enable and test enable, so that
# each branch is a quarter of the size. The copies are named so that the constraints' gate pattern
# (*u_map_gate?u_cell) finds them.
set map_gate [$block findInst u_map_gate.u_cell]
if {$map_gate eq "NULL"} {
  error "cts_pre: no map gate u_map_gate.u_cell"
}
set map_clock [[$map_gate findITerm GCLK] getNet]
set row_loads {}
foreach iterm [$map_clock getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {![regexp {^gen_map\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> index]} {
    error "cts_pre: map gate load [[$iterm getInst] getName] is outside the map engines"
  }
  dict lappend row_loads [expr {$index / 2}] $iterm
}
if {[lsort [dict keys $row_loads]] ne {0 1 2 3}} {
  error "cts_pre: map gate loads fall in rows [lsort [dict keys $row_loads]], not 0 to 3"
}
foreach row {1 2 3} {
  set copy [odb::dbInst_create $block [$map_gate getMaster] lane${row}_u_map_gate.u_cell]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$map_gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block lane${row}_map_clk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm [dict get $row_loads $row] {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$map_gate getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}

# the tree builder puts SRAM clock pins on a macro tree of their own, clocked well before the
# registers. Take them off before the tree and hang them on the register tree after it.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# rate and link muxes beside the clock pins
# The placer leaves them wherever their control logic pulls them, which put the word clocks on a
# 100 um wire. They are fixed in a block of six columns centred on the two clock pins, since the
# tree builder otherwise moves the link mux to the middle of its sinks.
proc pin_y {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_in_row {block inst x y status} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus $status
      return
    }
  }
  error "no row at $y for [$inst getName]"
}

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_y [expr {([pin_y $block clk_uhbr] + [pin_y $block clk_hbr]) / 2}]
set column_x [expr {[[$block getCoreArea] xMin] + $dbu}]
set column_pitch [expr {round(2.052 * $dbu)}]
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.u_(rate|link)_mux\.} [$inst getName]]} {
    lappend mux_cells $inst
  }
}
set index 0
foreach inst $mux_cells {
  set y [expr {$clock_y + ($index / 6 - [llength $mux_cells] / 12) * $row_height}]
  place_in_row $block $inst [expr {$column_x + ($index % 6) * $column_pitch}] $y FIRM
  incr index
}

# trunk driver
# The AO22 of the link mux cannot drive the wire to the middle of the core, so a strong buffer
# beside it takes the root net, and the tree starts from its output.
set link_mux [$block findInst u_clocks.u_link_mux.u_cell]
lassign [$link_mux getLocation] mux_x mux_y
set trunk_x [expr {$column_x + 6 * $column_pitch}]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net clk_link \
  -location [list [expr {double($trunk_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
  -buffer_name clock_trunk -net_name clk_link_root
foreach iterm [[[$link_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    place_in_row $block [$iterm getInst] $trunk_x $mux_y FIRM
  }
}

# slvt buffers
set_cts_config -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# clock gates as branch drivers, at the middle of their registers
# The placer leaves each gate beside its enable logic, up to 100 um from the registers that it
# clocks, and that wire came before the first buffer of the branch. The gates stay movable, since
# the middle can fall on a tap cell.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {u_(lane|map)_gate} [$inst getName]]} {
    continue
  }
  replace_cell [$inst getName] ICGx5_ASAP7_75t_SL
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  place_in_row $block $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] PLACED
}

# The word clocks reach only the rate mux legs and their control registers, so no tree is built
# ahead of the link mux. clk_link and the apb clock start at their test mux outputs.
set_cts_config -skip_nets {clk_uhbr clk_hbr}
