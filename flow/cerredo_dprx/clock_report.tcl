source $::env(FLOW_VARS)
set corner $::env(FLOW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_MODE).sdc
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc spread {arrivals} {
  if {![llength $arrivals]} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}] [llength $sorted]]
}

# link clock sinks, registers and SRAM clock pins
set register_pins [all_registers -clock clk_link -clock_pins]
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set arrivals {}
set register_arrivals {}
set sram_arrivals {}
set unclocked {}
foreach pin [concat $register_pins $sram_pins] {
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals $arrival
  if {$pin in $sram_pins} {
    lappend sram_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
lassign [spread $arrivals] earliest latest mean count
lassign [spread $sram_arrivals] sram_earliest sram_latest
lassign [spread $register_arrivals] register_earliest register_latest

# registers on port paths
set input_registers [get_fanout -from [get_ports phy_rx_data*] -endpoints_only -flat -only_cells]
set output_registers [get_fanin -to [get_ports {err_trigger status_*}] -startpoints_only -flat -only_cells]
set input_arrivals {}
foreach pin [clock_pins_of $input_registers] {
  lappend input_arrivals {*}[late_arrival $pin]
}
set output_arrivals {}
foreach pin [clock_pins_of $output_registers] {
  lappend output_arrivals {*}[late_arrival $pin]
}
lassign [spread $input_arrivals] input_earliest input_latest input_mean input_count
lassign [spread $output_arrivals] output_earliest output_latest output_mean output_count
lassign [spread [concat $input_arrivals $output_arrivals]] port_earliest port_latest port_mean
set window [expr {max($port_latest - $port_mean, $port_mean - $port_earliest)}]

set lines {}
lappend lines [format "%-5s %-4s clk_link sinks %5d  insertion %6.1f ps  earliest %6.1f ps  skew %5.1f ps  registers %6.1f to %6.1f ps  srams %6.1f to %6.1f ps" \
  $::env(FLOW_MODE) $corner $count $latest $earliest [expr {$latest - $earliest}] $register_earliest $register_latest $sram_earliest $sram_latest]
lappend lines [format "%-5s %-4s port registers: %d input %6.1f to %6.1f ps, %d output %6.1f to %6.1f ps, mean %6.1f ps, window %5.1f ps" \
  $::env(FLOW_MODE) $corner $input_count $input_earliest $input_latest $output_count $output_earliest $output_latest $port_mean $window]
foreach pin $unclocked {
  lappend lines "$::env(FLOW_MODE) $corner unclocked sink $pin"
}
set report [open $::env(FLOW_REPORT) a]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
