# A second design and timing repair after the flow's own at global routing.
# The flow repairs, then legalizes, and routes the moved nets again; the
# buffers that the repair put in a channel or over a partition, where no row
# lies, are legalized up to 100 um away, and the nets between them were then
# routed as they stood. In run 17 such a two-pin net ran 275 um on M2 and M3
# from the north edge band down a channel to the spine, and sign-off read
# 0.765 ns of slew on it against 0.32 (267 pins over the limit). This round
# sees those nets as routed, repairs them, and repairs timing once more.
proc pae_grt_state {label} {
  estimate_parasitics -global_routing
  utl::info FLW 940 "after global routing, $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

pae_grt_state "the flow's repair"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
pae_grt_state "a second design repair"
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
pae_grt_state "a second timing repair"
