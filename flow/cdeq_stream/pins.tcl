# ============================================================================
# pins.tcl : partition pins along the data flow
# ============================================================================

# Samples enter on the west edge and leave on the east edge. Control, bank
# and test pins sit on the south edge, the bank and tap buses between the
# two bank SRAMs, each scan pair under its own chain, and clk at the middle.

proc spread_pins {ports edge layer from to} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list $die_lx $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along $die_ly] }
    }
    place_pin -pin_name [get_name $port] -layer $layer -location $location \
      -force_to_die_boundary
    incr index
  }
}

proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      lappend ports [get_ports $name]
    }
  }
  return $ports
}

lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set middle  [expr {($die_lx + $die_ux) / 2.0}]
set gap     $::env(BANK_GAP)

# ------------------------------------------------------------ clock
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(IO_PLACER_V) \
  -location [list $middle $die_ly] -force_to_die_boundary

# ------------------------------------------------------------ samples
spread_pins [ports_in_order {din_valid din_sof din_data*}] \
  west $::env(IO_PLACER_H) $core_ly $core_uy
spread_pins [ports_in_order {dout_valid dout_sof dout_data*}] \
  east $::env(IO_PLACER_H) $core_ly $core_uy

# ------------------------------------------------------------ scan
# Chains are stitched in strips from west to east, each starting and
# ending at the south edge.
set chains  $::env(SCAN_CHAINS)
set strip   [expr {($core_ux - $core_lx) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip_lx [expr {$core_lx + $chain * $strip}]
  spread_pins [list [get_ports "$::env(SCAN_IN)\[$chain\]"] \
                    [get_ports "$::env(SCAN_OUT)\[$chain\]"]] \
    south $::env(IO_PLACER_V) $strip_lx [expr {$strip_lx + $strip}]
}

# ------------------------------------------------------------ banks and control
# West of clk the bank write port, east of it the tap and control pins.
set bank_ports    [ports_in_order {bank_wr_en bank_wr_addr* bank_wr_data*}]
set control_ports [ports_in_order {bank_active cfg_* tap_* rst_n scan_en}]
spread_pins $bank_ports    south $::env(IO_PLACER_V) [expr {$middle - $gap / 2}] [expr {$middle - 0.5}]
spread_pins $control_ports south $::env(IO_PLACER_V) [expr {$middle + 0.5}] [expr {$middle + $gap / 2}]

# ------------------------------------------------------------ check
set unplaced {}
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}
