# ============================================================================
# clock_tree.tcl : SRAM clock pins taken off the register tree
# ============================================================================

# The stock step sources its hooks inside a procedure. This one runs again
# at global level, where its procedures find its variables.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

estimate_parasitics -placement

set block      [ord::get_db_block]
set clock_net  [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# ------------------------------------------------------------ SRAMs off the tree
# The tree builder would give the SRAM clock pins a macro tree of their
# own, clocked well before the registers around them. They leave the net
# while the tree is built and join the nearest free-running register leaf
# afterwards; a leaf behind a clock gate would gate the SRAM too.
set sram_clocks {}
set free_running {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks $iterm
  } elseif {[string match "$::env(SCAN_CELL)*" [[$inst getMaster] getName]]} {
    lappend free_running $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# ------------------------------------------------------------ tree
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The hook after the tree puts them back.
set ::sram_clocks  $sram_clocks
set ::free_running $free_running
