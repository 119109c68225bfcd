# ============================================================================
# scan_swap.tcl : swaps every flop for its scan twin
# ============================================================================

# Each flop becomes the scan flop of the same drive and Vt, with its scan
# enable on the scan enable port. Scan inputs stay open until the chains
# are stitched after global placement. A flop without a scan twin stops
# the step, unless its name matches SCAN_EXCLUDE.

set block        [ord::get_db_block]
set db           [ord::get_db]
set flop_cell    $::env(FLOP_CELL)
set scan_cell    $::env(SCAN_CELL)
set enable_net   [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped   0
set excluded  {}
foreach register [all_registers -cells] {
  set inst   [$block findInst [get_full_name $register]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[llength $::env(SCAN_EXCLUDE)] > 0 && [regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
    lappend excluded [$inst getName]
    continue
  }
  if {![string match "$flop_cell*" [$master getName]]} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  set scan_master [$db findMaster [string map [list $flop_cell $scan_cell] [$master getName]]]
  if {$scan_master eq "NULL"} {
    error "no scan cell for [$master getName]"
  }

  # keep the signal nets, then rebuild the instance under its own name
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

global_connect

puts "scan swap: $swapped flops to $scan_cell, [llength $excluded] excluded"
foreach name $excluded {
  puts "  excluded $name"
}
