# ============================================================================
# equivalence_netlist.tcl : stage netlist without its scan outputs
# ============================================================================

# The RTL ties the scan outputs low and the check holds the scan enable
# low, so the scan outputs are taken off the netlist that it compares.

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
