# ============================================================================
# port_buffers.tcl : a buffer at every signal input port
# ============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over inputs under case analysis, such as the scan
# enable, which still switches in capture.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
      [$bterm getName] eq $::env(CLOCK_PORT)} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 &&
      [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
    continue
  }
  set pin      [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
  # Brackets of a bus bit stay out of the new names, which extraction would
  # escape where the layout does not.
  set stem [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -location $location -buffer_name ${stem}_buffer -net_name ${stem}_buffered
}
