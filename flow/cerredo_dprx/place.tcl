source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# Global placement leaves a few cells overlapping the pll keep-out, which has no rows. Each one whose
# centre lies inside is moved just past the nearer edge, so legalization starts from outside.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if {[$blockage isSoft] || [$keepout xMin] != [$core xMin] || [$keepout yMin] != [$core yMin]} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$keepout xMin] || $x >= [$keepout xMax] || $y <= [$keepout yMin] || $y >= [$keepout yMax]} {
      continue
    }
    if {[$keepout xMax] - $x < [$keepout yMax] - $y} {
      $inst setLocation [$keepout xMax] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [$keepout yMax]
    }
  }
}

# scan chains in bands of 20 rows, so that each hop is short
lassign [scan_plan $block] swaps kept
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set chains [scan_stitch $block 8 $band]
scan_write_report $::env(REPORTS_DIR)/scan_chains.tsv $chains $kept
global_connect

foreach chain $chains {
  puts "scan: chain [dict get $chain index], [dict get $chain length] registers, [llength [dict get $chain lockups]] lockup latches"
}
