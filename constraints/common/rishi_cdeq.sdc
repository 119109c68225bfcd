# ============================================================================
# rishi_cdeq.sdc : block environment, port budgets and crossings
# ============================================================================

# ------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The library SRAMs come with a typical view only, so their arcs and their
# setup checks carry twice the derate of the characterized cells.
set library_sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $library_sram
set_timing_derate -late  1.10 -cell_delay $library_sram
set_timing_derate -late  1.10 -cell_check $library_sram

# ------------------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load  5 [all_outputs]
set_load 10 [get_ports eq_*]

# ------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl

# west and east edges, samples
set outside [at_mean_arrival $sample_port_clock]
set_input_delay  {*}$outside -max  320 [get_ports rx_*]
set_input_delay  {*}$outside -min    0 [get_ports rx_*]
set_output_delay {*}$outside -max  410 [get_ports eq_*]
set_output_delay {*}$outside -min    0 [get_ports eq_*]

# south edge, AHB-Lite and interrupt
set bus_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
                            ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

set outside [at_mean_arrival $fabric_port_clock]
set_input_delay  {*}$outside -max 1250 $bus_inputs
set_input_delay  {*}$outside -min    0 $bus_inputs
set_output_delay {*}$outside -max 1250 $bus_outputs
set_output_delay {*}$outside -min    0 $bus_outputs

# south edge, phase marker
set outside [at_mean_arrival test_clk]
set_output_delay {*}$outside -max  400 [get_ports scan_phase]
set_output_delay {*}$outside -min    0 [get_ports scan_phase]

# ------------------------------------------------------------ resets
# rst_sample_n is asserted asynchronously and released through its
# synchronizer, or drives the domain reset register in test mode. It is
# bounded by one sample period, so that the domain reset register takes an
# assertion by the second edge after it starts, and its hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_sample_n]
set_false_path -hold                    -from [get_ports rst_sample_n]

# rst_fabric_n likewise, bounded by one fabric period
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold                     -from [get_ports rst_fabric_n]

# ------------------------------------------------------------ crossings
# The bridge request enters a two-stage synchronizer in the sample domain,
# and the payload is taken no earlier than the second sample edge after
# the request is first sampled. One sample period bounds both, and hold
# between the asynchronous clocks is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold                    -from [get_clocks clk_fabric] -to [get_clocks clk_sample]

# Acknowledge, busy, domain reset and interrupt enter two-stage
# synchronizers in the fabric domain, and the result is taken no earlier
# than the second fabric edge after the acknowledge is first sampled. One
# fabric period bounds them, and hold is not checked.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_false_path -hold                     -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
