# ============================================================================
# rishi_cdeq.capture.sdc : block constraints in scan capture mode
# ============================================================================

# ------------------------------------------------------------ clocks
create_clock -name clk_sample -period  909 [get_ports clk_sample]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
create_clock -name test_clk   -period 1000 [get_ports test_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk_sample test_clk}]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {clk_sample clk_fabric test_clk}]

# ------------------------------------------------------------ mode
# Capture mode holds test_mode high and leaves scan_en free.
set_case_analysis 1 [get_ports test_mode]

# A shift gate opens only with scan_en high, and the tester stops test_clk
# low before scan_en falls and restarts it only after scan_en rises again,
# so no shift gate passes a pulse while the functional clocks capture. The
# gates' clock arcs are cut, and test_clk still times the shift-phase
# registers.
set_disable_timing -from CLK -to GCLK [get_cells u_shift_clock.u_ctrl_*.u_shift_gate]

# ------------------------------------------------------------ environment
set sample_port_clock clk_sample
set fabric_port_clock clk_fabric
source [file join [file dirname [info script]] common rishi_cdeq.sdc]

# ------------------------------------------------------------ test control
set outside [at_mean_arrival clk_fabric]
set_input_delay  {*}$outside -max 1250 [get_ports {test_mode scan_en}]
set_input_delay  {*}$outside -min    0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------ scan enable
# scan_en falls at least 10.9 ns before the launch pulse and rises only
# after the capture pulse, and no clock root pulses near either edge. It is
# bounded by 5.0 ns from its launching fabric edge to every scan-enable and
# test-enable pin, and its hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold                     -from [get_ports scan_en]

# The partitions take 2.5 ns of that bound inside, so their scan_en pins
# are due 2.5 ns after the launching edge. The partition's view has no arc
# at those pins, so a timer of the views takes them as no endpoint and
# would drop a bound to them; the layout holds its repair to that share
# with rishi_cdeq.capture.layout.sdc, and make scan-en-share checks the
# arrival at each pin against it.

# ------------------------------------------------------------ scan ports
# Scan data moves only in shift. Here the ports are timed on the sample
# clock at the block's sample-port budgets, so that no exception is needed.
set outside [at_mean_arrival clk_sample]
set_input_delay  {*}$outside -max  320 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max  410 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]
