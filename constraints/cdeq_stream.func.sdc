# ============================================================================
# cdeq_stream.func.sdc : partition constraints in functional mode
# ============================================================================

# ------------------------------------------------------------ clocks
create_clock -name clk_sample -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_sample]
set_clock_uncertainty -hold  10 [get_clocks clk_sample]

# ------------------------------------------------------------ mode
# Functional mode holds scan_en low, which closes the scan muxes and the
# clock-gate test enables and lets the bank SRAMs run.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------ environment
set port_clock   clk_sample
set phase_offset 0
source [file join [file dirname [info script]] common cdeq_stream.sdc]

# ------------------------------------------------------------ scan ports
# Scan data moves only in shift. Here the ports are timed on the sample
# clock like the other south-edge pins, with room for the route from the
# block's south edge, so that no exception is needed.
set outside [at_mean_arrival clk_sample]
set_input_delay  {*}$outside -max 600 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
