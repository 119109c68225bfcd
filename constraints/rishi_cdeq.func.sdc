# ============================================================================
# rishi_cdeq.func.sdc : block constraints in functional mode
# ============================================================================

# ------------------------------------------------------------ clocks
create_clock -name clk_sample -period  909 [get_ports clk_sample]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
create_clock -name test_clk   -period 1000 [get_ports test_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk_sample test_clk}]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {clk_sample clk_fabric test_clk}]

# ------------------------------------------------------------ mode
# Functional mode holds test_mode and scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# A shift gate opens only with test_mode high, so with test_mode low
# test_clk reaches the shift-phase registers and no clock root. The gates'
# clock arcs are cut, because a case value on their outputs does not stop
# the clock in the timer.
set_disable_timing -from CLK -to GCLK [get_cells u_shift_clock.u_ctrl_*.u_shift_gate]

# ------------------------------------------------------------ environment
set sample_port_clock clk_sample
set fabric_port_clock clk_fabric
source [file join [file dirname [info script]] common rishi_cdeq.sdc]

# ------------------------------------------------------------ test control
# held by case analysis above
set outside [at_mean_arrival clk_fabric]
set_input_delay  {*}$outside -max 1250 [get_ports {test_mode scan_en}]
set_input_delay  {*}$outside -min    0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------ scan ports
# Scan data moves only in shift. Here the ports are timed on the sample
# clock at the block's sample-port budgets, so that no exception is needed.
set outside [at_mean_arrival clk_sample]
set_input_delay  {*}$outside -max  320 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max  410 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]
