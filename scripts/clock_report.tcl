set mode $::env(TIMING_MODE)
set corner [string toupper $::env(TIMING_CORNER)]
set odb_file $::env(TIMING_ODB)
set spef_file $::env(TIMING_SPEF)
set prefix $::env(TIMING_PREFIX)

read_db $odb_file
set block [ord::get_db_block]

# liberty of each flavour the netlist uses, at this corner only
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {}
dict for {name master} $masters {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag] && $tag ni $flavours} {
    lappend flavours $tag
  }
}
foreach tag $flavours {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      puts stderr "clock_report: expected one $group ${tag}VT $corner library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
dict for {name master} $masters {
  if {[$master isBlock]} {
    read_liberty $lib_dir/$name.lib
  }
}

# a cell without a timing view would be timed as a black box and drop out of every path
set untimed {}
dict for {name master} $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[sta::find_liberty_cell $name] eq "NULL"} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts stderr "clock_report: no Liberty view at $corner for [join $untimed {, }]"
  exit 1
}

# is_repeater and port_registers
source [file join [file dirname [info script]] port_registers.tcl]

# parasitics, read again after the constraints because a later set_load is timed wrongly until then
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# clock wires are estimated on M5, as the tree builder sees them
set_wire_rc -clock -layer M5
proc load_parasitics {spef_file} {
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
}
load_parasitics $spef_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
load_parasitics $spef_file
set parasitics [expr {$spef_file eq "" ? "estimated" : "SPEF"}]

# a clock net left out of the parasitics would be timed as an ideal wire
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set pin [sta::find_pin [string trim $name]]
  if {[string first / $name] < 0 || $pin eq "NULL" || [$pin net] eq "NULL"} {
    continue
  }
  if {[llength [get_property $pin clocks]]} {
    lappend bare [string trim $name]
  }
}
if {[llength $bare]} {
  puts stderr "clock_report: [llength $bare] clock nets have no parasitics, such as the one driven by [lindex $bare 0]"
  exit 1
}

# a database without a tree would still give arrivals, all of them wrong
set root [get_property [get_clocks clk_link] sources]
set direct {}
foreach load [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"] {
  if {![is_repeater [get_property [get_cells -of_objects $load] ref_name]]} {
    lappend direct [get_full_name $load]
  }
}
if {[llength $direct]} {
  puts stderr "clock_report: $odb_file has no clock tree, the clk_link root drives [llength $direct] pins other than buffers, such as [lindex $direct 0]"
  exit 1
}

# register behind a gate enable, through buffers and inverters
proc enable_register {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven"}]
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return undriven
    }
  }
}

# clocked pins behind a gate output, through the arcs that the case analysis leaves open
# A pin clocks something when it starts a clock-to-output arc or a timing check, so the ICG
# latches of later gates count as well as flops and macros. A cell input is a stop when the
# constants disable every arc from it to an output, as they do for a test mux leg.
proc clock_fanout {pin} {
  set clocked {}
  set stops {}
  set seen {}
  set vertices [$pin vertices]
  for {set index 0} {$index < [llength $vertices]} {incr index} {
    set vertex [lindex $vertices $index]
    set closed {}
    set open {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
        dict set clocked [get_full_name [$vertex pin]] 1
      } elseif {$role in {wire combinational "tristate enable" "tristate disable"}} {
        if {[$edge is_disabled_constant]} {
          dict set closed [$edge to] 1
        } else {
          dict set open [$edge to] 1
        }
      }
    }
    $edges finish
    foreach next [dict keys $open] {
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend vertices $next
      }
    }
    foreach next [dict keys $closed] {
      if {![dict exists $open $next]} {
        dict set stops [get_full_name [$vertex pin]] 1
      }
    }
  }
  return [list [dict keys $clocked] [dict keys $stops]]
}

# earliest or latest arrival of one clock edge at a pin
proc clock_arrival {pin clock edge transition side} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne $clock || $mark ne $edge} {
        continue
      }
      set value [$path arrival]
      if {$arrival eq "" || ($side eq "min" && $value < $arrival) || ($side eq "max" && $value > $arrival)} {
        set arrival $value
      }
    }
    $paths finish
  }
  return $arrival
}

# gate enable checks, for the gating table
# Only the gate's own setup or hold against its propagated clock counts as a figure. A delay
# exception ignores the clock at the gate, so its bound is recorded by name and not as a slack.
set file [open $prefix.gating.tsv w]
puts $file "# database\t$odb_file"
puts $file "# parasitics\t[expr {$spef_file eq "" ? "estimated" : $spef_file}]"
puts $file "# mode\t$mode"
puts $file "# corner\t$corner"
puts $file [join {gate enable clocks clocked_pins stopped_at setup_ps setup_clock_ps hold_ps hold_clock_ps} \t]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set output [get_pins -of_objects $gate -filter "name == GCLK"]
  if {[llength $enable] != 1 || [llength $clock_pin] != 1 || [llength $output] != 1} {
    puts stderr "clock_report: $name has no ENA, CLK or GCLK pin"
    exit 1
  }
  set register [enable_register [[sta::sta_to_db_inst $gate] findITerm ENA]]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  set figures {}
  foreach side {max min} {
    # the path ends are freed by the next timing query, so they are read out first
    set checks {}
    foreach end [find_timing_paths -to $enable -path_delay $side] {
      set capture_clock [$end target_clk]
      set capture_clock [expr {$capture_clock eq "NULL" ? "" : [get_name $capture_clock]}]
      set capture_path [$end target_clk_path]
      set capture_tag [expr {$capture_path eq "NULL" ? "" : [$capture_path tag]}]
      set capture_arrival [expr {$capture_path eq "NULL" ? 0.0 : [$capture_path arrival]}]
      lappend checks [list [$end slack] [$end is_check] [$end is_path_delay] $capture_clock $capture_tag $capture_arrival]
    }
    set slack ""
    set arrival -
    set reason [expr {[llength $checks] ? "" : "no check"}]
    foreach check $checks {
      lassign $check value is_check is_path_delay capture_clock capture_tag capture_arrival
      if {$is_path_delay} {
        set reason "$side delay"
        continue
      } elseif {!$is_check || $capture_clock eq ""} {
        set reason "no check"
        continue
      } elseif {![get_property [get_clocks $capture_clock] is_propagated]} {
        set reason "ideal clock"
        continue
      }

      # OpenSTA pairs setup with the earliest clock at the gate and hold with the latest. Should a
      # check use another arrival, the slack is moved to the most pessimistic one at the pin.
      if {![regexp {^\d+ \S+ ([v^])(?:min|max) \S+ ([v^]) \(clock prop\)} $capture_tag -> transition edge]} {
        puts stderr "clock_report: $name $side check has an unexpected clock tag: $capture_tag"
        exit 1
      }
      set transition [expr {$transition eq "^" ? "rise" : "fall"}]
      set worst [clock_arrival $clock_pin $capture_clock $edge $transition [expr {$side eq "max" ? "min" : "max"}]]
      if {$worst eq ""} {
        puts stderr "clock_report: $name has no propagated arrival of $capture_clock"
        exit 1
      }
      set excess [expr {$side eq "max" ? $capture_arrival - $worst : $worst - $capture_arrival}]
      if {$excess > 0} {
        set value [expr {$value - $excess}]
        set capture_arrival $worst
      }
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set arrival [format %.1f [expr {$capture_arrival * 1e12}]]
      }
    }
    if {$reason ne ""} {
      lappend figures $reason -
    } else {
      lappend figures [format %.1f [expr {$slack * 1e12}]] $arrival
    }
  }
  lassign [clock_fanout $output] clocked stops
  set stopped_at [expr {[llength $stops] ? [join [lsort $stops] ,] : "-"}]
  puts $file [join [list $name $register [join $clocks ,] [llength $clocked] $stopped_at {*}$figures] \t]
}
close $file

if {$mode ni {uhbr hbr}} {
  exit 0
}

# sinks of the link tree and of the open leg's own selector flops
set link_master [dict get {uhbr clk_uhbr hbr clk_hbr} $mode]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set flops {}
set selectors {}
set problems {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_inst [$pin instance]] getName]
  if {$inst in $macros} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_rise]
  if {"clk_link" in $clocks} {
    dict set flops $inst $arrival
  } elseif {"${link_master}_control" in $clocks} {
    dict set selectors $inst $arrival
  }
}
if {![dict size $flops]} {
  lappend problems "no flop on clk_link"
}

# sram clock pins, which the tree builder leaves out
set srams {}
foreach name $macros {
  set inst [$block findInst $name]
  set found 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} {
      continue
    }
    incr found
    set pin [sta::find_pin $name/$pin_name]
    if {"clk_link" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend problems "$name/$pin_name gets no clk_link"
      continue
    }
    dict set srams $name/$pin_name [get_property $pin arrival_max_rise]
  }
  if {!$found} {
    lappend problems "$name has no clock pin"
  }
}

# the edge at the word-clock pin, as the timing report shows it after the driving cell
set word_net [[$block findBTerm $link_master] getNet]
set pin_arrival ""
foreach iterm [$word_net getITerms] {
  if {[$iterm isInputSignal]} {
    set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
}
if {$pin_arrival eq ""} {
  lappend problems "$link_master drives nothing"
  set pin_arrival 0
}

# phy input registers and the registers of err_trigger and the status outputs
lassign [port_registers $block $flops] names found
lappend problems {*}$found
set port_registers {}
foreach register $names {
  dict set port_registers $register [dict get $flops $register]
}

# figures, all from late arrivals
set insertion 0.0
set skew 0.0
set window 0.0
if {[dict size $flops]} {
  set tree [dict values [dict merge $flops $srams]]
  set insertion [expr {[tcl::mathfunc::max {*}$tree {*}[dict values $selectors]] - $pin_arrival}]
  set skew [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}]
}
if {[dict size $port_registers]} {
  set arrivals [dict values $port_registers]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach arrival $arrivals {
    set window [expr {max($window, abs($arrival - $mean))}]
  }
}

set misses {}
foreach {name value limit} [list insertion $insertion 350 skew $skew 80 window $window 25] {
  if {$value > $limit} {
    lappend misses [format "%s %.1f > %d" $name $value $limit]
  }
}
if {[llength $problems]} {
  set verdict "not measured: [join $problems {; }]"
} elseif {[llength $misses]} {
  set verdict "miss: [join $misses {; }]"
} else {
  set verdict pass
}
foreach problem $problems {
  puts stderr "clock_report: $mode $corner: $problem"
}

set file [open $prefix.sinks.tsv w]
puts $file "pin\tkind\tarrival_ps"
foreach {kind sinks} [list flop $flops sram $srams selector $selectors port_register $port_registers] {
  dict for {name arrival} $sinks {
    puts $file [format "%s\t%s\t%.1f" $name $kind $arrival]
  }
}
close $file

set file [open $prefix.clock.tsv w]
puts $file [join {mode corner parasitics flops sram_pins port_registers pin_ps insertion_ps skew_ps window_ps verdict} \t]
puts $file [format "%s\t%s\t%s\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $mode $corner $parasitics \
  [dict size $flops] [dict size $srams] [dict size $port_registers] $pin_arrival $insertion $skew $window $verdict]
close $file
