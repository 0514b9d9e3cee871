read_db $::env(FLOW_ODB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set faults {}

# macros
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name is outside the core"
  }
  # x on the site grid; y follows the M4 tracks of the macro's pins, which make check-floorplan checks
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend faults "macro $name is off the site grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid $net: $message"
  }
}

set report [open $::env(FLOW_REPORT) w]
foreach fault $faults {
  puts $report $fault
  puts $fault
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults]} {
  exit 1
}
