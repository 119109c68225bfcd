# ============================================================================
# modes.tcl : shift and capture timed beside the functional mode
# ============================================================================

# Repair in the functional mode alone leaves the nets that only the test
# modes switch, such as test_mode, scan_en and the shift-gate enables,
# unbuffered, and the shift paths without hold repair. The test modes get
# a scene at each corner, built before their constraints are read, so that
# the port budgets find the mean clock arrival of their own mode. The
# first mode named replaces the session's, whose constraints it drops.

# The shift constraints ask hold repair for ::port_hold_margin (ps) more at
# the ports timed against clk_shift0's mean arrival, which moves once the
# partitions' registers count (rishi_cdeq.shift.sdc). The hook behind the
# tree derives it (port_hold_margin.tcl), and the later stages read it
# back before they source this file.

# A mode's layout file (NAME.MODE.layout.sdc) adds repair targets that
# only the layout's timer applies, after the mode's constraints.

# ------------------------------------------------------------ functional mode
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ test modes
foreach mode $::env(TEST_MODES) {
  set_mode $mode
  define_scene ss_$mode -mode $mode -liberty $::env(LIB_FILES)
  define_scene ff_$mode -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).$mode.sdc
  set layout_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).$mode.layout.sdc
  if {[file exists $layout_sdc]} {
    read_sdc $layout_sdc
  }
  set_propagated_clock [all_clocks]
}
set_mode func

# ------------------------------------------------------------ slack by scene
estimate_parasitics -placement
set scenes {ss ff}
foreach mode $::env(TEST_MODES) {
  lappend scenes ss_$mode ff_$mode
}
foreach scene $scenes {
  puts [format "%-12s setup %8.1f ps, hold %8.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
