# ============================================================================
# view_path.tcl : worst setup path from a port, timed on the partition views
# ============================================================================

# The session is set up as sign-off's timing of the top: the top's netlist
# with the partition's view of the corner, sign-off's wires, the mode
# constraints read with the tree built and propagated clocks. A clock
# gate whose enable case analysis holds at 1 passes no rising edge in
# OpenSTA, so such an enable is set to X first, as flat timing does.
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design  rishi_cdeq
read_spef    $::env(VIEW_SPEF)

set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

foreach port $::env(VIEW_PORTS) {
  report_checks -from [get_ports $port] -path_delay max -digits 4 -format full_clock_expanded
}
puts "view_path: done"
