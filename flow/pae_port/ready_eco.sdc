source [file join [file dirname [info script]] func.sdc]

# txo_ready, as the top delivers it
# The top's sign-off of run 36 read txo_ready at the partitions' pins 82 ps
# later (SS) and 23 ps earlier (FF) than the stream budget above, where the
# partition had 66 ps of setup and 22 ps of hold. The routed partition's
# threshold-voltage stage is timed with the wider window, so that its swaps
# give that input the margin the top needs.
set_input_delay {*}[at_mean_arrival core_clk] -max 600 [get_ports txo_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min -28 [get_ports txo_ready]
