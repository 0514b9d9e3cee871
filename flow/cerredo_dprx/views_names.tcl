# The scan stitch names each lockup latch and the net on its output alike, which Verilog does not
# allow within one module. The net takes a suffix: the ECO rounds rename it in the database that is
# signed off, and every view repeats the rename, so netlist and SPEF agree on any database.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
  }
}
