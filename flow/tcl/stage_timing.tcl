# worst setup and hold of a saved stage, for the run records
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

if {[info exists ::env(STAGE_TREE)]} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(PAE_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_clock_skew
utl::info FLW 931 "instances [llength [get_cells *]]"
