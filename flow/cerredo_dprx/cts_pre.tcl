# clock wires are estimated on M5, where the trunk runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the tree builder puts SRAM clock pins on a macro tree of their own, clocked well before the
# registers. Take them off before the tree and hang them on the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
