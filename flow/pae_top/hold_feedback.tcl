# Hold endpoints of the routed top below the margin at FF, timed as sign-off
# times them (the functional SDC without the flow's hold uncertainty, scan
# held off, the routed wires extracted with the via resistance), with the
# buffers that each needs. The list goes back to global routing
# (post_global_route.tcl), which puts the buffers in before the detailed
# route: a detailed route after buffers were inserted on the routed database
# rerouted the trunk too, and in run 29 left clock_trunk_quarter_ew with
# 1.6 um of its 92 um wire and partial parasitics in sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
set none $::env(RESULTS_DIR)/5_drv_eco_none.sdc
close [open $none w]
load_design 5_route.odb [file tail $none]

# a net that shares its name with an instance reads in the SPEF as that
# instance's pin, as in drv_eco.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
set spef $::env(RESULTS_DIR)/5_hold_feedback.spef
source [file join [file dirname [info script]] .. tcl via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
foreach name {PAE_FLOW_SDC PAE_SCAN_FREE} {
  if {[info exists ::env($name)]} {
    unset ::env($name)
  }
}
set ::clock_tree_built 1
read_sdc $::env(PAE_ECO_SDC)
set_propagated_clock [all_clocks]

# the paths first, since a later slack query searches again and frees them
set margin $::env(PAE_HOLD_FEEDBACK_MARGIN)
set found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

set step $::env(PAE_HOLD_FEEDBACK_STEP)
set cost $::env(PAE_HOLD_FEEDBACK_SETUP)
set floor $::env(PAE_ECO_SETUP)
set lines [list "# hold endpoints below $margin ps at FF on the routed top, and the $::env(PAE_GRT_HOLD_FEEDBACK_CELL) buffers that each gets" \
  "# at global routing; written by make -f flow/flow.mk top-hold-feedback (flow/pae_top/hold_feedback.tcl)" \
  "# endpoint, buffers, hold (ps), setup (ps)"]
set missed 0
foreach {endpoint hold} $found {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    utl::warn FLW 978 [format "hold feedback: %s is a port (hold %.2f ps), left as it is" $endpoint $hold]
    incr missed
    continue
  }
  set setup [get_property $pin slack_max]
  set buffers [expr {int(ceil(($margin - $hold) / $step))}]
  if {$setup - $buffers * $cost < $floor} {
    utl::warn FLW 978 [format "hold feedback: %s (hold %.2f ps) cannot take %d buffers with setup %.2f ps, left as it is" $endpoint $hold $buffers $setup]
    incr missed
    continue
  }
  utl::info FLW 979 [format "hold feedback: %s hold %.2f ps, setup %.2f ps, %d buffers" $endpoint $hold $setup $buffers]
  lappend lines [format "%s %d %.2f %.2f" $endpoint $buffers $hold $setup]
}
set stream [open $::env(PAE_HOLD_FEEDBACK) w]
puts $stream [join $lines "\n"]
close $stream
utl::info FLW 980 "hold feedback: [expr {[llength $lines] - 3}] endpoints below $margin ps listed, $missed left"
