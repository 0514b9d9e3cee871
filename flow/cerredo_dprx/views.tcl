read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] views_names.tcl]

# abstract
# every layer the block uses is obstructed over the whole outline, the keep-out included
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# netlists without fill, tap and decap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(VIEWS_PG_NETLIST)
