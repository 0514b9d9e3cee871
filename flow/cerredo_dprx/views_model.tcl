source $::env(VIEWS_VARS)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach library $::env([dict get {ss SLOW ff FAST} $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] views_names.tcl]

# constraints
# The tree flag stays unset, so no port delay takes a reference pin. OpenSTA fails once a clock
# that such a delay names is deleted, and write_timing_model sets port delays aside anyway.
read_sdc $::env(VIEWS_SDC)

# parasitics, which must name only the database's own nets
utl::redirectStringBegin
read_spef $::env(VIEWS_SPEF)
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp -line {^.*not found.*$} $messages line]} {
  error "$::env(VIEWS_SPEF) does not match the database: $line"
}

# port clocks in place of the test mux clocks
# write_timing_model makes arcs only to clocks defined on ports, and every register sits behind a
# generated clock on a test mux output. Each of those is deleted, and every port clock but its
# master stops at that output, so the registers keep the same single clock under its port name.
set file [open $::env(VIEWS_SDC)]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
set masters {}
foreach line [split $constraints \n] {
  if {[regexp {^\s*create_generated_clock\s} $line]
      && [regexp {\s-name\s+(\S+)} $line -> name]
      && [regexp {\s-master_clock\s+(\S+)} $line -> master]} {
    dict set masters $name $master
  }
}
set port_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    lappend port_clocks [get_name $clock]
  }
}
foreach clock [all_clocks] {
  if {[$clock is_generated] && ![dict exists $masters [get_name $clock]]} {
    error "no master found for generated clock [get_name $clock]"
  }
}
dict for {name master} $masters {
  set pins [[sta::find_clock $name] sources]
  delete_generated_clock [get_clocks $name]
  set stopped [lsearch -all -inline -not -exact $port_clocks $master]
  if {[llength $stopped]} {
    set_sense -type clock -stop_propagation -clocks [get_clocks $stopped] $pins
  }
  puts "views: $name on [get_full_name [lindex $pins 0]] becomes $master, stopping $stopped"
}
set_propagated_clock [all_clocks]

set liberty $::env(VIEWS_LIBERTY)
write_timing_model -library_name cerredo_dprx_${mode}_${corner} -cell_name cerredo_dprx $liberty

# supply pins
# the model lists the block's supply ports as plain inputs, so they become pg_pins on the corner's
# own voltage, and only the signal pins remain as in the abstract
set file [open $liberty]
set model [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  append voltage_map "  voltage_map ($name, $level);\n"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern [format {pin\("%s"\)\s*\{[^\}]*\}} $name]
  set pg_pin [format "pg_pin(\"%s\") {\n      voltage_name : \"%s\";\n      pg_type : %s;\n    }" $name $name $pg_type]
  set count [regsub $pattern $model $pg_pin model]
  if {$count != 1} {
    error "supply pin $name not found in $liberty"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $model "\\1$voltage_map" model
set file [open $liberty w]
puts -nonewline $file $model
close $file
