source $::env(FLOW_VARS)
read_db $::env(TRIGGER_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# objects by query
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  }
}

proc register {pattern} {
  set found [dict keys $::registers $pattern]
  if {[llength $found] != 1} {
    error "trigger: [llength $found] registers match $pattern"
  }
  return [dict get $::registers [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "trigger: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "trigger: [$inst getName] is [[$inst getMaster] getName], expected $pattern"
  }
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# new cells and nets
set added {}
set nets 0
set cells 0

proc new_net {} {
  incr ::nets
  return [odb::dbNet_create $::block trigger_eco_net_$::nets]
}

proc new_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "trigger: cannot create $name ($master)"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc new_gate {master connections} {
  incr ::cells
  return [new_cell $master trigger_eco_$::cells $connections]
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set db [ord::get_db]
set mask1 [register {u_link_regs.trigger_mask\\\[1\\\]*}]
set wdata9 [register {u_apb.req_wdata\\\[9\\\]*}]
set wdata10 [register {u_apb.req_wdata\\\[10\\\]*}]
set trigger [register {u_comparator.err_trigger*}]
set checked [register {u_comparator.checked_word*}]
set read10 [register {u_link_regs.ack_rdata\\\[10\\\]*}]
set miscorrected {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend miscorrected [register "u_comparator.miscorrected_count\\\\\\\[$bit\\\\\\\]*"]
}

# TRIGGER_MASK bit 2
# The register is a twin of bit 1, on the same clock leaf and scan enable, and stitched right after
# it, so the chain stays in one clock domain and needs no lockup latch.
set mask1_qn [pin_net $mask1 QN]
set mask2_qn [new_net]
set mask2_name [string map {{\[1\]} {\[2\]}} [$mask1 getName]]
set mask2 [new_cell [[$mask1 getMaster] getName] $mask2_name [list \
  CLK [pin_net $mask1 CLK] SE [pin_net $mask1 SE] SI $mask1_qn QN $mask2_qn]]
set successor {}
foreach iterm [$mask1_qn getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $mask2} {
    lappend successor $iterm
  }
}
if {[llength $successor] != 1} {
  error "trigger: [$mask1 getName] feeds [llength $successor] scan inputs"
}
set successor [lindex $successor 0]
set successor_name [[$successor getInst] getName]
move_load $successor $mask2_qn

# Its next state is bit 1's with bit 10 of the write data in place of bit 9: the cells of bit 1's
# next-state cone that depend on bit 1 or on write data bit 9 are copied with those two replaced,
# and the rest of the cone (write enable and reset) is shared.
set cone {}
set front [list [pin_net $mask1 D]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set inst [driver $net]
  if {$inst eq "" || [[$inst getMaster] isSequential] || [dict exists $cone $inst]} {
    continue
  }
  dict set cone $inst 1
  foreach iterm [input_pins $inst] {
    lappend front [$iterm getNet]
  }
}
set replaced [dict create $mask1_qn $mask2_qn [pin_net $wdata9 QN] [pin_net $wdata10 QN]]
set copied {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $cone] {
    if {[dict exists $copied $inst]} {
      continue
    }
    set depends 0
    foreach iterm [input_pins $inst] {
      if {[dict exists $replaced [$iterm getNet]]} {
        set depends 1
      }
    }
    if {!$depends} {
      continue
    }
    set ready 1
    foreach iterm [input_pins $inst] {
      set source [driver [$iterm getNet]]
      if {$source ne "" && [dict exists $cone $source] && ![dict exists $copied $source]} {
        set upstream 0
        foreach pin [input_pins $source] {
          if {[dict exists $replaced [$pin getNet]]} {
            set upstream 1
          }
        }
        if {$upstream} {
          set ready 0
        }
      }
    }
    if {!$ready} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set copy_net [new_net]
        dict set replaced $net $copy_net
        lappend connections [[$iterm getMTerm] getName] $copy_net
      } elseif {[dict exists $replaced $net]} {
        lappend connections [[$iterm getMTerm] getName] [dict get $replaced $net]
      } else {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    dict set copied $inst [new_gate [[$inst getMaster] getName] $connections]
    set changed 1
  }
}
set mask1_d [pin_net $mask1 D]
if {![dict exists $replaced $mask1_d]} {
  error "trigger: the next state of [$mask1 getName] depends on neither bit 1 nor write data bit 9"
}
[$mask2 findITerm D] connect [dict get $replaced $mask1_d]
puts "trigger: $mask2_name after [$mask1 getName] and before $successor_name, next state from [dict size $copied] copied cells of [dict size $cone]"

# miscorrection source
# The trigger's next state is the word's compare (the next state of checked_word) and the OR of the
# sources. The new term, mask bit 2 with any miscorrected verdict in the stage 4 count, joins the OR.
set compared [pin_net $checked D]
set gate [driver [pin_net $trigger D]]
expect_master $gate AND2*
set sources {}
foreach iterm [input_pins $gate] {
  if {[$iterm getNet] ne $compared} {
    lappend sources $iterm
  }
}
if {[llength $sources] != 1} {
  error "trigger: [$gate getName] has [llength $sources] inputs beside the compare"
}
set sources [lindex $sources 0]
set none_net [new_net]
set connections [list Y $none_net]
foreach register $miscorrected pin {A B C D} {
  lappend connections $pin [pin_net $register QN]
}
new_gate AND4x1_ASAP7_75t_L $connections
set term_net [new_net]
new_gate NOR2x1_ASAP7_75t_L [list A $none_net B $mask2_qn Y $term_net]
set any_net [new_net]
new_gate OR2x2_ASAP7_75t_L [list A [$sources getNet] B $term_net Y $any_net]
move_load $sources $any_net
puts "trigger: miscorrection term into [$gate getName] beside the compare net [$compared getName]"

# read-back at CONTROL bit 10
# Bit 1's write enable is the OR of three terms (no write, no register access, no CONTROL address).
# The two that are not the write qualifier give a CONTROL access, in which the 1.0 read value of bit
# 10 is 0, so the read-back is an OR at the D pin of ack_rdata bit 10.
set next_state [driver [pin_net $mask1 D]]
set enables {}
foreach iterm [input_pins $next_state] {
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {$cell eq $next_state || $cell eq $mask1 || [lsearch -exact $added $cell] >= 0 || ![$load isInputSignal]} {
      continue
    }
    foreach pin [input_pins $cell] {
      if {[$pin getNet] eq $mask1_qn} {
        dict set enables $net 1
      }
    }
  }
}
if {[dict size $enables] != 1} {
  error "trigger: [dict size $enables] nets beside bit 1 enter its next-state cell, expected the write enable alone"
}
set write_enable [lindex [dict keys $enables] 0]
set enable_gate [driver $write_enable]
while {[string match BUF* [[$enable_gate getMaster] getName]]} {
  set enable_gate [driver [[lindex [input_pins $enable_gate] 0] getNet]]
}
expect_master $enable_gate OR3*
set write_register [register {u_apb.req_write*}]
set access {}
foreach iterm [input_pins $enable_gate] {
  set source [driver [$iterm getNet]]
  while {[string match BUF* [[$source getMaster] getName]] || [string match HB* [[$source getMaster] getName]]} {
    set source [driver [[lindex [input_pins $source] 0] getNet]]
  }
  if {$source ne $write_register} {
    lappend access [$iterm getNet]
  }
}
if {[llength $access] != 2} {
  error "trigger: [$enable_gate getName] has [llength $access] terms beside the write qualifier"
}
set read_net [new_net]
new_gate NOR3x1_ASAP7_75t_L [list A $mask2_qn B [lindex $access 0] C [lindex $access 1] Y $read_net]
set value_net [new_net]
set read_d [$read10 findITerm D]
new_gate OR2x2_ASAP7_75t_L [list A [$read_d getNet] B $read_net Y $value_net]
move_load $read_d $value_net
puts "trigger: read-back from [[lindex $access 0] getName] and [[lindex $access 1] getName] into [$read10 getName]"

# outputs: the edited database, its new cells, the nets to route and the chain listing with the new
# register
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach iterm [list $successor $sources $read_d] {
  dict set touched [[$iterm getNet] getName] 1
}
set touched_nets [lsort [dict keys $touched]]
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $::env(TRIGGER_NETS) w]
puts $out [join $touched_nets "\n"]
close $out
set out [open $::env(TRIGGER_CELLS) w]
puts $out [join [lmap inst $added {$inst getName}] "\n"]
close $out
puts "trigger: [llength $touched_nets] nets to route"

set listing [open $::env(TRIGGER_CHAINS_IN)]
set rows [split [string trimright [read $listing] "\n"] "\n"]
close $listing
set chain ""
foreach row $rows {
  lassign [split $row "\t"] kind index name
  if {$kind eq "register" && $name eq [$mask1 getName]} {
    set chain $index
  }
}
if {$chain eq ""} {
  error "trigger: [$mask1 getName] is in no chain of $::env(TRIGGER_CHAINS_IN)"
}
set out [open $::env(TRIGGER_CHAINS) w]
foreach row $rows {
  lassign [split $row "\t"] kind index name
  if {$kind eq "chain" && $index eq $chain} {
    puts $out "chain\t$chain\t[expr {$name + 1}]"
    continue
  }
  puts $out $row
  if {$kind eq "register" && $name eq [$mask1 getName]} {
    puts $out "register\t$chain\t$mask2_name"
  }
}
close $out

write_db $::env(TRIGGER_EDITED)
