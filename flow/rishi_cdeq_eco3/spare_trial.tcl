# ============================================================================
# spare_trial.tcl : metal-only change with spares, on a scratch copy
# ============================================================================

# A trial of design review R20, never released: one spare flop and one
# spare NAND2 of the group nearest the loader's scan flops become an
# observation register. The NAND2 takes the outputs of two loader flops,
# the flop captures it on the clock-tree leaf and scan enable of the
# nearest loader scan flop, and the flop is spliced into that flop's
# chain right behind it. Only pins of spare cells and of the chain's next
# flop change nets, so no cell moves or changes master: the base layers
# stay as they are, and the router reworks metal and vias only.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_INPUT)
set_thread_count $::env(NUM_CORES)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------ choice
# Loader scan flops whose SI is on a net, and the spare flop nearest one
set loader {}
foreach inst [$block getInsts] {
  if {[string match u_loader.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend loader $inst
  }
}
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_flop0$} [$inst getName] -> group]} {
    continue
  }
  foreach flop $loader {
    set gap [distance [centre $inst] [centre $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $group $flop]
    }
  }
}
lassign $best gap group anchor
set spare_flop [$block findInst spare_g${group}_flop0]
set spare_gate [$block findInst spare_g${group}_nand2]
puts "trial: group g$group, [$anchor getName] [format %.1f [expr {$gap / 1000.0}]] um from its flop"

# ------------------------------------------------------------ change
# The gate's inputs and the flop's data, clock and scan enable leave the
# tie nets for design nets. The flop takes the anchor's place in its chain:
# the anchor's QN feeds the spare flop's SI, whose QN feeds the next SI.
set ::anchor $anchor
set sources [lrange [lsort -command {apply {{a b} {
  expr {[distance [centre $a] [centre $::anchor]] - [distance [centre $b] [centre $::anchor]]}
}}} [lsearch -all -inline -not -exact $loader $anchor]] 0 1]
set input_nets {}
foreach pin {A B} source $sources {
  set net [[$source findITerm QN] getNet]
  [$spare_gate findITerm $pin] disconnect
  [$spare_gate findITerm $pin] connect $net
  lappend input_nets [$net getName]
}

set data_net [odb::dbNet_create $block spare_trial_data]
[$spare_gate findITerm Y] connect $data_net
[$spare_flop findITerm D] disconnect
[$spare_flop findITerm D] connect $data_net

foreach pin {CLK SE} {
  [$spare_flop findITerm $pin] disconnect
  [$spare_flop findITerm $pin] connect [[$anchor findITerm $pin] getNet]
}

set chain_net [[$anchor findITerm QN] getNet]
set next {}
foreach iterm [$chain_net getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    lappend next $iterm
  }
}
set scan_out {}
foreach bterm [$chain_net getBTerms] {
  lappend scan_out $bterm
}
if {[llength $next] + [llength $scan_out] != 1} {
  error "trial: [$chain_net getName] reaches [llength $next] SI pins and [llength $scan_out] ports"
}
[$spare_flop findITerm SI] disconnect
[$spare_flop findITerm SI] connect $chain_net
set splice_net [odb::dbNet_create $block spare_trial_scan]
[$spare_flop findITerm QN] connect $splice_net
foreach iterm $next {
  $iterm disconnect
  $iterm connect $splice_net
}
foreach bterm $scan_out {
  error "trial: the anchor ends a chain at [$bterm getName]"
}
puts "trial: [$spare_gate getName] on [join $input_nets {, }], [$spare_flop getName] on\
  [[[$anchor findITerm CLK] getNet] getName] behind [$anchor getName] in its chain"

# ------------------------------------------------------------ route
# The touched nets lose their wires and are routed again; the tie nets keep
# theirs, less the pins that left them.
global_route -start_incremental
foreach net [concat [lmap name $input_nets {$block findNet $name}] \
               [list [[$anchor findITerm CLK] getNet] [[$anchor findITerm SE] getNet] $chain_net] \
               [lmap name [list spare_g${group}_low0 spare_g${group}_low1] {$block findNet $name}]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -no_timing -verbose 1 -output_drc $::env(TRIAL_DIR)/drc.rpt
puts "trial: [check_wiring] wiring faults"

file mkdir $::env(TRIAL_DIR)/final
write_def $::env(TRIAL_DIR)/final/rishi_cdeq.def
write_verilog -remove_cells {TAPCELL*} $::env(TRIAL_DIR)/final/rishi_cdeq.v
