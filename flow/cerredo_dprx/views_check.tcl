source $::env(VIEWS_VARS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# netlist with supplies, linked against the kit's cells
read_verilog $::env(VIEWS_PG_NETLIST)
link_design cerredo_dprx
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
puts "views: netlist has [llength [$block getInsts]] instances and [dict size $ports] ports"

# abstract
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster cerredo_dprx]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) has no macro cerredo_dprx"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: abstract %s, %.3f by %.3f um" [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# pins against the netlist's ports, signal pins by side, supply pins by layer
set faults {}
set sides {}
set pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set pins $name 1
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is not a netlist port"
  } elseif {[lindex [dict get $ports $name] 0] ne [$mterm getIoType]} {
    lappend faults "pin $name is [$mterm getIoType] in the abstract and [lindex [dict get $ports $name] 0] in the netlist"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "views: supply $name [$mterm getSigType] on [join $layers {, }]"
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } elseif {[$box yMax] == $height} {
    set side north
  } elseif {[$box yMin] == 0} {
    set side south
  } else {
    lappend faults "pin $name is not on the outline"
    continue
  }
  dict lappend sides $side "$name ([join $layers {, }])"
}
dict for {name kind} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin in the abstract"
  }
}
dict for {side names} $sides {
  puts "views: [llength $names] pins on the $side edge"
}

# obstructions
set obstructed {}
foreach obstruction [$master getObstructions] {
  lappend obstructed [[$obstruction getTechLayer] getName]
}
puts "views: obstructions on [join [lsort -unique $obstructed] {, }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $obstructed} {
    lappend faults "no obstruction on $layer"
  }
}

foreach fault $faults {
  puts "views: $fault"
}
if {[llength $faults]} {
  error "abstract and netlist disagree in [llength $faults] places"
}
