# Verilog does not allow a net and an instance of one name within a module. A net named as an
# instance takes a suffix: the ECO rounds rename it in the database that is signed off, and every
# view repeats the rename, so netlist and SPEF agree on any database. The scan stitch names its
# lockup latches' output nets apart (scan_lockup_q_*), so the present flow leaves none to rename.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
  }
}
