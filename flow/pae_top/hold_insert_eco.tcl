# Hold repair on the routed top by inserting buffers, where the threshold-
# voltage stage (drv_eco.tcl) cannot reach the margin. In run 29 sign-off
# read -8.0 ps at FF on the partitions' flow-control inputs (p1_txo_ready
# to u_port1/txo_ready and seven more), whose only cell at the top is the
# port buffer: the partitions' views now carry the derated hold constraint
# (about 95 ps at FF), and the second design repair at global routing had
# left them short. Their setup slack at SS was 44 to 62 ps.
#
# Like the threshold-voltage stage, this stage times the functional mode as
# sign-off does (the functional SDC without the flow's hold uncertainty,
# scan held off, the routed wires extracted with the via resistance), and
# chooses in one session and applies in a second, since the extraction
# reorders the database's wires:
#
# - the first session lists each endpoint below PAE_HOLD_INSERT_MARGIN (ps)
#   at the fast corner, with the buffers it needs at PAE_HOLD_INSERT_STEP ps
#   each, and stops unless its setup slack keeps PAE_HOLD_INSERT_SETUP ps
#   per buffer above PAE_ECO_SETUP; an endpoint that cannot take them stays
#   a miss and is logged;
# - the second session (PAE_HOLD_INSERT_APPLY) inserts the buffers at the
#   load pin's driver, legalizes them with every other cell locked, removes
#   the wires of the nets it changed, and routes them again: incremental
#   global route, then detailed route.
#
# PAE_ECO_SDC              the functional SDC
# PAE_ECO_SETUP            setup slack to keep after the buffers, ps
# PAE_HOLD_INSERT_MARGIN   hold slack to reach, ps
# PAE_HOLD_INSERT_CELL     the buffer
# PAE_HOLD_INSERT_STEP     hold gained by one buffer at FF, ps (planning figure)
# PAE_HOLD_INSERT_SETUP    setup lost by one buffer at SS, ps (planning figure)
source $::env(SCRIPTS_DIR)/load.tcl
set list_file $::env(RESULTS_DIR)/5_hold_insert.txt

if {[info exists ::env(PAE_HOLD_INSERT_APPLY)] && $::env(PAE_HOLD_INSERT_APPLY) ne ""} {
  load_design 5_route.odb 5_route.sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entries [read [open $list_file]]
  if {[llength $entries] == 0} {
    utl::info FLW 975 "hold insert: no endpoint below the margin, the database is unchanged"
    exit
  }
  # every cell but the new buffers stays where it is
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  global_route -start_incremental
  set inserted {}
  set nets {}
  set count 0
  foreach {endpoint buffers} $entries {
    set pin [get_pins $endpoint]
    for {set k 0} {$k < $buffers} {incr k} {
      set net [get_nets -of_objects $pin]
      set driver [get_cells -quiet -of_objects [lindex [sta::net_driver_pins $net] 0]]
      if {$driver eq ""} {
        error "hold insert: the net of $endpoint is driven by a port, not a cell"
      }
      set box [[sta::sta_to_db_inst $driver] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend nets [get_full_name $net]
      insert_buffer -buffer_cell $::env(PAE_HOLD_INSERT_CELL) -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_insert_$count -net_name hold_insert_${count}_net
      # the buffer is the new driver of the load pin, whatever name the
      # command gave it and its net
      set buffer [get_cells -of_objects [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]]
      if {[get_property $buffer ref_name] ne $::env(PAE_HOLD_INSERT_CELL)} {
        error "hold insert: $endpoint is not driven by the inserted buffer"
      }
      lappend inserted [get_full_name $buffer]
      foreach buffer_pin [get_pins -of_objects $buffer -filter "direction != internal"] {
        set buffer_net [get_nets -quiet -of_objects $buffer_pin]
        if {$buffer_net ne ""} {
          lappend nets [get_full_name $buffer_net]
        }
      }
      incr count
    }
    utl::info FLW 976 "hold insert: $buffers buffers before $endpoint"
  }
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $inserted && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [dict get $status [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "hold insert: net $name not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_hold_insert_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_hold_insert.log \
    -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "hold insert: the design has unrouted nets after the detailed route"
  }
  utl::info FLW 977 "hold insert: $count buffers inserted and routed"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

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
set spef $::env(RESULTS_DIR)/5_hold_insert.spef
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

set margin $::env(PAE_HOLD_INSERT_MARGIN)
set step $::env(PAE_HOLD_INSERT_STEP)
set cost $::env(PAE_HOLD_INSERT_SETUP)
set floor $::env(PAE_ECO_SETUP)
set entries {}
set missed 0
# the paths first, since a later slack query searches again and frees them
set found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
foreach {endpoint hold} $found {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    utl::warn FLW 978 [format "hold insert: %s is a port (hold %.2f ps), left as it is" $endpoint $hold]
    incr missed
    continue
  }
  set setup [get_property $pin slack_max]
  set buffers [expr {int(ceil(($margin - $hold) / $step))}]
  if {$setup - $buffers * $cost < $floor} {
    utl::warn FLW 978 [format "hold insert: %s (hold %.2f ps) cannot take %d buffers with setup %.2f ps, left as it is" $endpoint $hold $buffers $setup]
    incr missed
    continue
  }
  utl::info FLW 979 [format "hold insert: %s hold %.2f ps, setup %.2f ps, %d buffers" $endpoint $hold $setup $buffers]
  lappend entries $endpoint $buffers
}
set stream [open $list_file w]
puts $stream $entries
close $stream
utl::info FLW 980 "hold insert: [expr {[llength $entries] / 2}] endpoints below $margin ps chosen, $missed left"
