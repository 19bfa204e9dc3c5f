source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2352 [get_ports fabric_clk]
set_clock_uncertainty -setup 70 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The flow's own estimate read hold up to 20 ps better than sign-off's
# extraction on the top's own paths in run 13. The flow repairs against this
# larger uncertainty, and sign-off sees the plain one above. The partitions'
# inputs needed 88 ps more while the trunk's estimated wire was too fast
# (runs 13 and 14).
if {[info exists ::env(PAE_FLOW_SDC)]} {
  set_clock_uncertainty -hold 25 [get_clocks core_clk]
}

# Scan shift and test mode are off in functional mode, so the reset
# synchronizers are in use. The flow leaves both free (PAE_SCAN_FREE), so that
# its repair also sees the shift paths; sign-off holds them here.
if {![info exists ::env(PAE_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every pin is held to the kit's 320 ps of slew, also the partitions' inputs
# and the top's ports, which no Liberty limit covers. Without it, run 20's
# global route left cfg_valid[3] at 2.3 ns into u_port3 after about 600 um
# of wire, and scan outputs at up to 4.0 ns at their ports.
set_max_transition 320 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {p*_txi_* p*_txo_* p*_rxi_* p*_rxo_*}]
set_load 10 [get_ports -filter "direction == output" {ahb_* scan_out*}]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# port streams
set stream_inputs [get_ports -filter "direction == input" {p*_txi_* p*_txo_* p*_rxi_* p*_rxo_*}]
set stream_outputs [get_ports -filter "direction == output" {p*_txi_* p*_txo_* p*_rxi_* p*_rxo_*}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# PTP time bus
set_input_delay {*}$core_outside -max 590 [get_ports ptp_time_*]
set_input_delay {*}$core_outside -min 0 [get_ports ptp_time_*]

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1060 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1060 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 66} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[66]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[66]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[66]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[66]}]
# scan_in reaches only scan inputs of flops, which take it only while scan_en
# is high, and this mode holds scan_en low. The wires cross the die to every
# partition, so setup is left to shift mode and only hold is checked here.
set_false_path -setup -from [get_ports scan_in*]
# scan_out is read only in shift mode, so setup is left to that mode as for scan_in
set_false_path -setup -to [get_ports scan_out*]

# asynchronous resets
# core_rst_n enters only its two-stage synchronizer, so the wire to the first stage is bounded to one core period
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n enters only its two-stage synchronizer, bounded as core_rst_n
set_max_delay -ignore_clock_latency 1176 -from [get_ports fabric_rst_n]
# fabric_rst_n has no hold relation to fabric_clk
set_false_path -hold -from [get_ports fabric_rst_n]

# clock crossings
# Every path between the clocks ends in a synchronizer or in a data register
# held stable across the handshake. One core period bounds each, so data
# settles before the synchronized request is seen, and the status bits whose
# changes the core side spaces six core cycles apart cross in that order.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core crossings, bounded as above
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# no hold across the asynchronous clocks, core to fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# no hold across the asynchronous clocks, fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
