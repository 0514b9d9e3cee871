source $::env(FLOW_VARS)
set corner slow
set libraries $::env(LIB_FILES)
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(FLOW_MODE)
set faults {}

# constraints, read as in sign-off, before the tree unless one is built
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
utl::redirectStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend faults "constraint matches nothing: $line"
  }
}

set setup_report $::env(FLOW_REPORT).$mode.check_setup
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set file [open $setup_report]
set kind ""
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> kind]} {
    continue
  }
  set item [string trim $line]
  if {$item eq "" || $kind eq ""} {
    continue
  }
  lappend faults "$kind: $item"
}
close $file

# slack with placement parasitics, or with extracted ones where given
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set line [format "%-6s %-4s setup WNS %9.1f ps  TNS %12.1f ps  hold WNS %9.1f ps  TNS %10.1f ps" \
  $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns]
puts $line
set report [open $::env(FLOW_REPORT) a]
puts $report $line
foreach fault $faults {
  puts $report "$mode: $fault"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLOW_REPORT).$mode.$corner.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLOW_REPORT).$mode.$corner.hold

foreach fault $faults {
  puts "$mode: $fault"
}
