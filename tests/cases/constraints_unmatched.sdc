# A functional-mode SDC that names a port the partition does not have and
# leaves every other port without a delay. The constraint check must reject it.
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk 400 [get_ports cfg_command]
