# ============================================================================
# scan_swap.tcl : scan flops for the top, unscanned flops by query
# ============================================================================

# Flops with an asynchronous set or clear stay as they are: the reset
# synchronizers' first stages, the clock controllers' capture pipelines,
# the capture pulse generators and the shift-phase control. No scan flop
# of the kit has such a pin. The rest goes through the shared swap.

set unscanned {}
foreach register [all_registers -cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $register]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach pin $::env(ASYNC_PINS) {
    if {[$master findMTerm $pin] ne "NULL"} {
      lappend unscanned [regsub -all {[][\\.$^*+?(){}|]} [$inst getName] {\\&}]
      break
    }
  }
}
if {[llength $unscanned] == 0} {
  error "no flop with an asynchronous pin found"
}
set ::env(SCAN_EXCLUDE) "^([join $unscanned |])\$"

# The swap builds each flop anew, which drops it from its channel region.
set members {}
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    lappend members [$inst getName] $region
  }
}

source $::env(FLOW_DIR)/common/scan_swap.tcl

foreach {name region} $members {
  $region addInst [[ord::get_db_block] findInst $name]
}
