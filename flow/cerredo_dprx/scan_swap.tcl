source [file join [file dirname [info script]] scan.tcl]

# ASAP7 has no scan_replace that works, so plain registers are swapped for SDFH by odb
lassign [scan_swap [ord::get_db_block]] swapped kept
puts "scan: $swapped registers swapped for SDFH, [llength $kept] kept off the chains"
