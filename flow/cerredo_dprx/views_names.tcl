# The scan stitch names each lockup latch and the net on its output alike, which Verilog does not
# allow within one module. The net takes a suffix in every view, so netlist and SPEF still agree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
  }
}
