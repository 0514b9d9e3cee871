source $::env(VIEWS_VARS)
set corner $::env(VIEWS_CORNER)
foreach library $::env([dict get {ss SLOW ff FAST} $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] views_names.tcl]

set method $::env(VIEWS_PARASITICS)
if {$method eq "placement"} {
  # placement estimate, for trials on a database without wires
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
} elseif {$method eq "extract"} {
  # RCX extracts nothing from a database without wires and writes no file, so such a database
  # stops here with a message of its own.
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {!$wired} {
    error "$::env(VIEWS_ODB) has no routed nets to extract"
  }

  # M8 and M9 get the extraction rules' resistance, as in the final report
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
} else {
  error "VIEWS_PARASITICS is extract or placement, not $method"
}
