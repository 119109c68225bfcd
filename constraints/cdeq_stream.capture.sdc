# ============================================================================
# cdeq_stream.capture.sdc : partition constraints in scan capture mode
# ============================================================================

# ------------------------------------------------------------ clocks
create_clock -name clk_sample -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_sample]
set_clock_uncertainty -hold  10 [get_clocks clk_sample]

# ------------------------------------------------------------ environment
set port_clock   clk_sample
set phase_offset 0
source [file join [file dirname [info script]] common cdeq_stream.sdc]

# ------------------------------------------------------------ scan enable
# scan_en falls at least 10.9 ns before the launch pulse and rises only
# after the capture pulse, so it is not timed against clk. Its partition
# share of the 5.0 ns block bound covers every scan-enable and test-enable
# pin, and its hold is not checked.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold                     -from [get_ports scan_en]

# ------------------------------------------------------------ scan ports
# Scan data moves only in shift. Here the ports are timed on the sample
# clock like the other south-edge pins, with room for the route from the
# block's south edge, so that no exception is needed.
set outside [at_mean_arrival clk_sample]
set_input_delay  {*}$outside -max 600 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
