source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 70 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# scan shift holds the enable high
set_case_analysis 1 [get_ports scan_en]
# test mode holds the reset synchronizers in bypass
set_case_analysis 1 [get_ports test_mode]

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
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# core_clk ports, with the partitions' chains and the top's two core chains
set core_inputs [get_ports -filter "direction == input" {p*_txi_* p*_txo_* p*_rxi_* p*_rxo_* ptp_time_*}]
set core_outputs [get_ports -filter "direction == output" {p*_txi_* p*_txo_* p*_rxi_* p*_rxo_*}]
for {set chain 0} {$chain < 66} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric_clk ports, with the register block's chain
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[66]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[66]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# asynchronous resets
# core_rst_n reaches its synchronizer, and in test mode the bypass, so the wire to the first register is bounded to one core period
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
# core_rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n reaches its synchronizer and the bypass, bounded as core_rst_n
set_max_delay -ignore_clock_latency 1176 -from [get_ports fabric_rst_n]
# fabric_rst_n has no hold relation to fabric_clk
set_false_path -hold -from [get_ports fabric_rst_n]

# clock crossings
# Chains never mix clocks, so a path between the clocks ends in a handshake
# synchronizer or a held data register, as in functional mode.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core crossings, bounded as above
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# no hold across the asynchronous clocks, core to fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# no hold across the asynchronous clocks, fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
