source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift and test mode are off in functional mode. The flow leaves both
# free (PAE_SCAN_FREE), so that its repair also sees the shift paths; sign-off
# holds them here.
if {![info exists ::env(PAE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM Liberty is typical only, so its arcs take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
# Timing views are written without a driving cell, since write_timing_model
# would count it into every arc.
if {![info exists ::env(PAE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival core_clk]

# stream interface
set stream_inputs [get_ports -filter "direction == input" {txi_* txo_* rxi_* rxo_*}]
set stream_outputs [get_ports -filter "direction == output" {txi_* txo_* rxi_* rxo_*}]
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# configuration and status, to and from the spine
set config_inputs [get_ports {cfg_* core_rst_n}]
set status_outputs [get_ports sts_*]
set_input_delay {*}$outside -max 400 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 400 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan chains, routed across the top from its west edge
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
