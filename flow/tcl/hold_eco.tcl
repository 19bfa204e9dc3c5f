# Hold repair on the routed partition by threshold voltage alone. The flow
# repairs hold last at global routing, and the extracted wires then read a few
# endpoints below zero at FF (run 16: -1.3 ps on three scan inputs, all
# launched from flip-flops of one leaf of the clock tree). This stage extracts
# the routed wires, both corners, and gives the clock buffer that drives each
# failing path's launching flip-flop its LVT twin in place of SLVT, which
# clocks that leaf's flip-flops a little later. The twins share the layout
# but for the threshold layers, so no cell moves and no wire changes.
#
# A swap stands only if the worst hold slack does not fall and the worst setup
# slack stays at or above PAE_HOLD_ECO_SETUP; otherwise it is undone. Every
# swap is logged. A database with no endpoint below PAE_HOLD_ECO_MARGIN passes
# unchanged. Adding delay cells would need the routed database routed again,
# and the detailed router, started on it in a session of its own, took every
# routed net as one to route (856,000 violations in its first pass).
#
# The extraction reorders the database's wires, and a database written after
# it streamed to GDS with nine M2 paths joined by the GDS writer, which
# sign-off's layout check then missed. So the swaps are chosen in one session
# and written as a script, and a second session (PAE_HOLD_ECO_APPLY) applies
# them to the database as routed and writes it.
#
# PAE_HOLD_ECO_MARGIN   hold slack to reach, ps
# PAE_HOLD_ECO_SETUP    worst setup slack to keep, ps
# PAE_HOLD_ECO_REPORT   only report the endpoints below the margin
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set swaps_file $::env(RESULTS_DIR)/5_hold_eco_swaps.tcl

if {[info exists ::env(PAE_HOLD_ECO_APPLY)] && $::env(PAE_HOLD_ECO_APPLY) ne ""} {
  set block [ord::get_db_block]
  set applied 0
  foreach {name master} [read [open $swaps_file]] {
    # names as the timer gives them; the database escapes the slash in a
    # tree buffer named after a hierarchical net (clkbuf_leaf_6_u_cfg\/stage_clk)
    set cell [get_cells -quiet $name]
    set inst [expr {[llength $cell] == 1 ? [sta::sta_to_db_inst $cell] : "NULL"}]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
      error "hold ECO: cannot give $name the master $master"
    }
    incr applied
  }
  utl::info FLW 925 "hold ECO: $applied clock buffers swapped in the routed database"
  if {$applied > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  exit
}
set_propagated_clock [all_clocks]

set margin $::env(PAE_HOLD_ECO_MARGIN)
set setup_floor $::env(PAE_HOLD_ECO_SETUP)

# The extraction reads the same rules as the final report's, and each corner
# reads it by name, since a single read_spef leaves the fast corner off.
set spef $::env(RESULTS_DIR)/5_hold_eco.spef
source [file join [file dirname [info script]] via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

proc pae_state {} {
  return [format "worst hold %.2f ps, worst setup %.2f ps" [sta::worst_slack -min] [sta::worst_slack -max]]
}

# the clock buffer that drives the clock pin of a path's launching register
proc pae_launch_buffer {path} {
  set start [get_property $path startpoint]
  if {[get_cells -quiet -of_objects $start] eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == input && name == CLK"]
  if {$clock_pin eq ""} {
    return ""
  }
  set driver [sta::net_driver_pins [get_nets -of_objects $clock_pin]]
  if {[llength $driver] != 1 || [get_cells -quiet -of_objects [lindex $driver 0]] eq ""} {
    return ""
  }
  set cell [get_cells -of_objects [lindex $driver 0]]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_full_name $cell]
}

# Path objects do not outlive a new timing query, so each list of paths is
# read out before the next query.
set state [pae_state]
set failing [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
utl::info FLW 920 "hold ECO: [llength $failing] endpoints below $margin ps, $state"
foreach path [lrange $failing 0 19] {
  utl::info FLW 921 [format "hold ECO:   %7.2f ps  %s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
if {[info exists ::env(PAE_HOLD_ECO_REPORT)] && $::env(PAE_HOLD_ECO_REPORT) ne ""} {
  exit
}

set tried [dict create]
set swapped 0
set swaps {}
for {set round 0} {$round < 4} {incr round} {
  set buffers {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set buffer [pae_launch_buffer $path]
    if {$buffer ne "" && ![dict exists $tried $buffer]} {
      dict set tried $buffer 1
      lappend buffers $buffer
    }
  }
  if {[llength $buffers] == 0} {
    break
  }
  foreach buffer $buffers {
    set cell [get_cells $buffer]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set hold_before [sta::worst_slack -min]
    replace_cell $cell $twin
    set hold_after [sta::worst_slack -min]
    set setup_after [sta::worst_slack -max]
    if {$hold_after < $hold_before - 0.001 || $setup_after < $setup_floor} {
      replace_cell $cell $master
      utl::info FLW 922 [format "hold ECO: %s kept as %s (hold %.2f ps, setup %.2f ps with the twin)" $buffer $master $hold_after $setup_after]
    } else {
      incr swapped
      lappend swaps [get_full_name $cell] $twin
      utl::info FLW 923 [format "hold ECO: %s %s to %s, %s" $buffer $master $twin [pae_state]]
    }
  }
}

set state [pae_state]
set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]]
utl::info FLW 924 "hold ECO: $swapped clock buffers swapped, $left endpoints below 0, $state"
set out [open $swaps_file w]
puts $out $swaps
close $out
