# ============================================================================
# cdeq_stream.sdc : partition environment and port budgets
# ============================================================================

# ------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs come with a typical view only, so their arcs and their
# setup checks carry twice the derate of the characterized cells.
set bank_sram [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $bank_sram
set_timing_derate -late  1.10 -cell_delay $bank_sram
set_timing_derate -late  1.10 -cell_check $bank_sram

# ------------------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# west edge, from the top's second input stage
set_input_delay  {*}$outside -max [expr {$phase_offset + 250}] [get_ports din_*]
set_input_delay  {*}$outside -min 0                            [get_ports din_*]

# east edge, to the top's first output stage
set_output_delay {*}$outside -max [expr {$phase_offset + 300}] [get_ports dout_*]
set_output_delay {*}$outside -min 0                            [get_ports dout_*]

# south edge, from and to the channel pipeline
set south_inputs  [get_ports {rst_n bank_wr_* cfg_* tap_load tap_set*}]
set south_outputs [get_ports {bank_active tap_busy tap_pending}]
set_input_delay  {*}$outside -max [expr {$phase_offset + 400}] $south_inputs
set_input_delay  {*}$outside -min 0                            $south_inputs
set_output_delay {*}$outside -max [expr {$phase_offset + 400}] $south_outputs
set_output_delay {*}$outside -min 0                            $south_outputs
