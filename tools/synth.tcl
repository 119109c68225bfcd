# ============================================================================
# synth.tcl : gate synthesis of the partition or the top
# ============================================================================

set design   $::env(DESIGN_NAME)
set out_dir  $::env(SYNTH_DIR)

# ------------------------------------------------------------ libraries
# Standard cells first, since the first library sets the time unit.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------ registers
# Registers keep their RTL names and stay even where constant or equal,
# so that the sign-off RTL check can pair them with the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------ sources
read_rtl -top $design {*}$::env(VERILOG_FILES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Late paths are timed with 5% more derate than layout uses, which leaves
# room for what placement loses on the long adder chains.
set_timing_derate -late 1.10

# ------------------------------------------------------------ kept cells
# Cells named here stay as the RTL instantiates them, such as the clock
# gates and merge gates of the top's clock controllers.
if {[info exists ::env(SYNTH_DONT_TOUCH)]} {
  foreach pattern $::env(SYNTH_DONT_TOUCH) {
    set_dont_touch [get_cells $pattern]
  }
}

# ------------------------------------------------------------ build
synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 5 > $out_dir/$design.paths.rpt
report_cell_usage > $out_dir/$design.usage.rpt
write_netlist $out_dir/$design.v

# ------------------------------------------------------------ cell count
set cells   [get_cells *]
set macros  [get_cells -filter is_macro]
set flops   [delete_from_list [all_registers -cells -edge_triggered] $macros]
set slvt    [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]

set cell_area   0.0
set macro_area  0.0
foreach cell $cells {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_count [expr {[llength $cells] - [llength $macros]}]

set report [open $out_dir/$design.cells.rpt w]
puts $report [format "%-16s %12s" design    $design]
puts $report [format "%-16s %12d" cells     $cell_count]
puts $report [format "%-16s %12d" flops     [llength $flops]]
puts $report [format "%-16s %12d" macros    [llength $macros]]
puts $report [format "%-16s %12.1f" cell_um2  $cell_area]
puts $report [format "%-16s %12.1f" macro_um2 $macro_area]
puts $report [format "%-16s %12.1f" slvt_pct  [expr {100.0 * [llength $slvt] / $cell_count}]]
close $report
