# The database after the last ECO round, with every signal wire taken off and the fillers removed,
# as the clock-tree database from which the flow's route stages run again. Supply wiring stays.
read_db $::env(FLOW_ECO_IN)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
remove_fillers
puts "eco: wires of $removed signal nets taken off"
write_db $::env(FLOW_ECO_OUT)
