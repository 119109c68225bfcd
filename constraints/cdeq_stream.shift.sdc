# ============================================================================
# cdeq_stream.shift.sdc : partition constraints in scan shift mode
# ============================================================================

# ------------------------------------------------------------ clocks
# one 500 ps test_clk pulse every 4 ns
create_clock -name clk_shift -period 4000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_shift]
set_clock_uncertainty -hold  10 [get_clocks clk_shift]

# ------------------------------------------------------------ mode
# Shift mode holds scan_en high, so every scan flop takes its scan input,
# the clock gates are forced open and the bank SRAMs are disabled.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------ environment
# The top shifts on phase 0 and partition k on phase k, so a path between
# them gets as little as 1 ns of the 4 ns period. The functional port
# budgets are therefore taken 3 ns later than in functional mode.
set port_clock   clk_shift
set phase_offset 3000
source [file join [file dirname [info script]] common cdeq_stream.sdc]

# ------------------------------------------------------------ scan ports
# 1.6 ns at the tester and 0.4 ns across the top
set outside [at_mean_arrival clk_shift]
set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]
