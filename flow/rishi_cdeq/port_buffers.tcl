# ============================================================================
# port_buffers.tcl : a kept buffer at every top input port
# ============================================================================

estimate_parasitics -placement

# ------------------------------------------------------------ port buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# buffer_ports passes over inputs under case analysis, such as the scan
# enable and test mode, which still switch in the test modes. The clock
# ports are left to the clock tree.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
      [$bterm getName] in $::env(CLOCK_PORTS) || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 &&
      [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
    continue
  }
  if {[llength $loads] == 0} {
    continue
  }
  set pin      [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                     [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
  # Brackets of a bus bit stay out of the new names, which extraction would
  # escape where the layout does not.
  set stem [string map {[ _ ] _} [$bterm getName]]
  # Setup repair takes out buffers that it finds of no use, these too
  # (ahb_haddr[2] in run r09), so they are kept.
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -location $location -buffer_name ${stem}_buffer -net_name ${stem}_buffered]
  set_dont_touch $buffer
  puts "port buffer on [$bterm getName]"
}
