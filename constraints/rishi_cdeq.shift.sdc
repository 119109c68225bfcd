# ============================================================================
# rishi_cdeq.shift.sdc : block constraints in scan shift mode
# ============================================================================

# ------------------------------------------------------------ clocks
create_clock -name test_clk -period 1000 [get_ports test_clk]

# Phase k is the test_clk pulse that the shift gates pass in counter
# state k, so it rises k test_clk periods after phase 0. Each phase is
# created on the merge gates of the controllers that pass it.
#         phase        edges       controllers
set phase_roots {
          clk_shift0   {1 2  9}    {u_ctrl_stream0 u_ctrl_sample u_ctrl_fabric}
          clk_shift1   {3 4 11}    {u_ctrl_stream1}
          clk_shift2   {5 6 13}    {u_ctrl_stream2}
          clk_shift3   {7 8 15}    {u_ctrl_stream3}
}
foreach {phase edges controllers} $phase_roots {
  set roots [lmap controller $controllers { string cat u_shift_clock. $controller .u_merge/Y }]
  create_generated_clock -name $phase -source [get_ports test_clk] -edges $edges [get_pins $roots]
}

# The functional clocks reach only the capture pulse generators here.
create_clock -name clk_sample -period  909 [get_ports clk_sample]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks {test_clk clk_shift* clk_sample}]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {test_clk clk_shift* clk_sample clk_fabric}]

# ------------------------------------------------------------ mode
# Shift mode holds scan_en high, so every scan flop takes its scan input,
# the clock gates are forced open and the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------ environment
set sample_port_clock clk_shift0
set fabric_port_clock clk_shift0
source [file join [file dirname [info script]] common rishi_cdeq.sdc]

# ------------------------------------------------------------ test control
# test_mode is left free here, so that its paths into the shift-phase
# synchronizer, the gates and the reset bypass are timed. It is raised
# before shift starts, and the first phase pulse follows the first test_clk
# edge that samples it by two periods, so one test_clk period bounds every
# path from the port, and its hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold                     -from [get_ports test_mode]

# ------------------------------------------------------------ scan ports
# partition k's chains on phase k, the top's on phase 0
#         phase        first  last   reference
set chain_phases {
          clk_shift0    0     15    mean
          clk_shift1   16     31    u_stream1/clk
          clk_shift2   32     47    u_stream2/clk
          clk_shift3   48     63    u_stream3/clk
          clk_shift0   64     69    mean
}

# Phases 1 to 3 reach no top register, and at_mean_arrival leaves the
# partitions out, so it gives these phases no reference. Their budgets would
# then count from the controller's merge gate, and hold at the partition
# pins would ask the port path to cover the whole tree behind it. They
# count from the partition's clock pin instead, the nearest point to its
# registers that the top can see. This is earlier than their mean arrival
# by the partition's own insertion, which makes hold harder and setup
# easier by that much, inside a 4 ns phase period.
foreach {phase first last reference} $chain_phases {
  set scan_inputs  {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs  scan_in\[$chain\]
    lappend scan_outputs scan_out\[$chain\]
  }
  if {$reference eq "mean"} {
    set outside [at_mean_arrival $phase]
  } else {
    set outside [list -clock $phase -reference_pin [get_pins $reference]]
  }
  set_input_delay  {*}$outside -max 1600 [get_ports $scan_inputs]
  set_input_delay  {*}$outside -min    0 [get_ports $scan_inputs]
  set_output_delay {*}$outside -max 1600 [get_ports $scan_outputs]
  set_output_delay {*}$outside -min    0 [get_ports $scan_outputs]
}

# ------------------------------------------------------------ layout margin
# Here the mean arrival of clk_shift0 counts the top's registers only; in
# the flat design it counts partition 0's as well, which moved the budgets
# of the ports timed against it by 15.6 ps in run r18 (hold -2.6 ps at
# rx_data[80] in flat timing, +13.0 ps in the top's sign-off). The layout
# flow sets ::port_hold_margin (ps), so that its hold repair keeps that
# much more at these ports. Sign-off, the views and flat timing leave it
# unset and read the budgets above.
if {[info exists ::port_hold_margin]} {
  set mean_scan_inputs {}
  foreach {phase first last reference} $chain_phases {
    if {$phase eq "clk_shift0" && $reference eq "mean"} {
      for {set chain $first} {$chain <= $last} {incr chain} {
        lappend mean_scan_inputs scan_in\[$chain\]
      }
    }
  }
  set outside [at_mean_arrival clk_shift0]
  set margin  [expr {-$::port_hold_margin}]
  set_input_delay {*}$outside -min $margin [get_ports rx_*]
  set_input_delay {*}$outside -min $margin $bus_inputs
  set_input_delay {*}$outside -min $margin [get_ports $mean_scan_inputs]
}
