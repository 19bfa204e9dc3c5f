# Repair on the routed database by threshold voltage alone, for the slew and
# capacitance limits and for hold. Detailed routing and the extraction add to
# what the repair at global routing saw, and run 19 of the top ended with 33
# pins over the slew limit and one over the capacitance limit at SS, each on
# a net whose driver was too weak for its extracted wire. This stage extracts
# the routed wires, both corners, and:
#
# - gives the driver of each net over a slew or capacitance limit its SLVT
#   twin in place of LVT, which drives harder;
# - gives the cells on each path below PAE_ECO_HOLD_MARGIN (hold) their LVT
#   twin in place of SLVT, which is slower, from the endpoint backwards.
#
# The twins share the layout but for the threshold layers, so no cell moves
# and no wire changes. A swap stands only if it gains (for a limit, fewer
# pins over a limit or a worst slew on the driven net lower by 1%; for hold,
# more hold slack at the endpoint it was tried for), brings no new slew or
# capacitance violation, keeps the worst setup slack at or above
# PAE_ECO_SETUP (or where it was, if that was lower) and does not lower the
# worst hold slack; otherwise it is undone. Every swap is logged. An
# endpoint that is a port, not a pin, is left alone.
#
# As in the hold stage of the partition (hold_eco.tcl), the extraction
# reorders the database's wires, so the swaps are chosen in one session and
# written as a script, and a second session (PAE_ECO_APPLY) applies them to
# the database as routed and writes it.
#
# The stage times the functional mode as sign-off does: the functional SDC
# (PAE_ECO_SDC) read once the extracted wires are in, without the flow's own
# hold uncertainty and with scan held off by case analysis. The slow and fast
# corners are loaded together, where sign-off takes one a session, and the
# shift mode is not timed here.
#
# PAE_ECO_SDC           the functional SDC
# PAE_ECO_SETUP         worst setup slack to keep, ps
# PAE_ECO_HOLD_MARGIN   hold slack to reach, ps
# PAE_ECO_REPORT        only report what is over the limits
# PAE_ECO_SLEW_LIMIT    if set, a slew limit for the whole design in ps,
#                       tighter than the Liberty's, as a margin for
#                       sign-off's own extraction
source $::env(SCRIPTS_DIR)/load.tcl
set none $::env(RESULTS_DIR)/5_drv_eco_none.sdc
close [open $none w]
load_design 5_route.odb [file tail $none]
set swaps_file $::env(RESULTS_DIR)/5_drv_eco_swaps.tcl

if {[info exists ::env(PAE_ECO_APPLY)] && $::env(PAE_ECO_APPLY) ne ""} {
  set block [ord::get_db_block]
  set applied 0
  foreach {name master} [read [open $swaps_file]] {
    # names as the timer gives them; the database escapes brackets in
    # hierarchical names, so findInst would not find g_core[1].u_core/...
    set cell [get_cells -quiet $name]
    set inst [expr {[llength $cell] == 1 ? [sta::sta_to_db_inst $cell] : "NULL"}]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
      error "ECO: cannot give $name the master $master"
    }
    incr applied
  }
  utl::info FLW 965 "ECO: $applied cells swapped in the routed database"
  if {$applied > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
  exit
}

set setup_floor $::env(PAE_ECO_SETUP)
set hold_margin $::env(PAE_ECO_HOLD_MARGIN)

# A net that shares its name with an instance (the top's trunk and taps)
# reads in the SPEF as that instance's pin, and its parasitics are then lost.
# This session names such nets apart, as the final database does
# (net_names.tcl); the swaps name instances only.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

set spef $::env(RESULTS_DIR)/5_drv_eco.spef
source [file join [file dirname [info script]] via_resistance.tcl]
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
if {[info exists ::env(PAE_ECO_SLEW_LIMIT)] && $::env(PAE_ECO_SLEW_LIMIT) ne ""} {
  set_max_transition $::env(PAE_ECO_SLEW_LIMIT) [current_design]
}

proc pae_electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc pae_state {} {
  return [format "%d slew and %d capacitance violations, worst setup %.2f ps, worst hold %.2f ps" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Pins over the slew or capacitance limit, from OpenSTA's own report. A line
# of the report that is neither a header nor a violation stops the stage.
proc pae_violators {} {
  set file $::env(RESULTS_DIR)/5_drv_eco_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  foreach line [split [read [open $file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "ECO: cannot read the line '$line' of $file"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# the instance that drives the net of a pin, if it is a cell
proc pae_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set drivers [sta::net_driver_pins [get_nets -of_objects $pin]]
  if {[llength $drivers] != 1 || [get_cells -quiet -of_objects [lindex $drivers 0]] eq ""} {
    return ""
  }
  return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
}

proc pae_twin {master from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin] || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set swaps {}
set floor $setup_floor
# the worst slew on the net that a cell drives
proc pae_net_slew {cell} {
  set worst 0.0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $out]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# A swap for a limit must lower the count of pins over a limit, or at least
# the worst slew on the driven net by a hundredth; a swap for hold must raise
# the hold slack of the endpoint it was tried for.
proc pae_endpoint_hold {endpoint} {
  return [get_property [get_pins $endpoint] slack_min]
}

proc pae_endpoint_setup {endpoint} {
  return [get_property [get_pins $endpoint] slack_max]
}

proc pae_try {cell twin what {endpoint ""}} {
  global swaps floor
  set master [get_property $cell ref_name]
  set electrical [pae_electrical]
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set slew [pae_net_slew $cell]
  if {$endpoint ne ""} {
    set end_hold [pae_endpoint_hold $endpoint]
    set end_setup [pae_endpoint_setup $endpoint]
  }
  replace_cell $cell $twin
  set electrical_after [pae_electrical]
  set hold_after [sta::worst_slack -min]
  set setup_after [sta::worst_slack -max]
  set slew_after [pae_net_slew $cell]
  if {$what eq "hold"} {
    set gain [expr {[pae_endpoint_hold $endpoint] > $end_hold + 0.001}]
  } elseif {$what eq "setup"} {
    set gain [expr {[pae_endpoint_setup $endpoint] > $end_setup + 0.001}]
  } else {
    set gain [expr {$electrical_after < $electrical || $slew_after < 0.99 * $slew}]
  }
  if {!$gain || $electrical_after > $electrical || $hold_after < $hold - 0.001 || $setup_after < min($floor, $setup)} {
    replace_cell $cell $master
    utl::info FLW 962 [format "ECO: %s kept as %s for %s (with %s: %d electrical, hold %.2f ps, setup %.2f ps)" \
      [get_full_name $cell] $master $what $twin $electrical_after $hold_after $setup_after]
    return 0
  }
  lappend swaps [get_full_name $cell] $twin
  utl::info FLW 963 [format "ECO: %s %s to %s for %s, %s" [get_full_name $cell] $master $twin $what [pae_state]]
  return 1
}

utl::info FLW 960 "ECO: before, [pae_state]"
set violators [pae_violators]
foreach pin [lrange $violators 0 19] {
  utl::info FLW 961 "ECO:   over a limit at $pin, driven by [pae_driver $pin]"
}
set endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]]
utl::info FLW 961 "ECO:   $endpoints hold endpoints below $hold_margin ps"
if {[info exists ::env(PAE_ECO_REPORT)] && $::env(PAE_ECO_REPORT) ne ""} {
  exit
}

# drivers of the nets over a limit, stronger
set tried [dict create]
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [pae_violators] {
    set driver [pae_driver $pin]
    if {$driver ne "" && ![dict exists $tried $driver]} {
      dict set tried $driver 1
      lappend drivers $driver
    }
  }
  if {[llength $drivers] == 0} {
    break
  }
  foreach driver $drivers {
    set cell [get_cells $driver]
    set twin [pae_twin [get_property $cell ref_name] L SL]
    if {$twin ne ""} {
      pae_try $cell $twin "a limit"
    }
  }
}

# The cells of a path not tried yet, in the path's order. Registers, clock
# gates and blocks stay as they are, and with skip_clock so do the clock
# tree's own buffers (clock_* and clkbuf_*).
proc pae_path_cells {path tried skip_clock} {
  set path_cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    if {$skip_clock && ([string match clock_* $name] || [string match clkbuf_* $name])} {
      continue
    }
    if {![dict exists $tried $name] && $name ni $path_cells} {
      lappend path_cells $name
    }
  }
  return $path_cells
}

# cells on the paths below the hold margin, slower, from the endpoint back
for {set round 0} {$round < 3} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    set path_cells [pae_path_cells $path $tried 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach name [lreverse $path_cells] {
      dict set tried $name 1
      lappend cells [list $name $endpoint]
    }
  }
  if {[llength $cells] == 0} {
    break
  }
  foreach entry $cells {
    lassign $entry name endpoint
    set cell [get_cells $name]
    set twin [pae_twin [get_property $cell ref_name] SL L]
    if {$twin ne "" && [get_pins -quiet $endpoint] ne ""} {
      pae_try $cell $twin "hold" $endpoint
    }
  }
}

# Cells on the paths below PAE_ECO_SETUP_TARGET (setup, ps), faster, from
# the endpoint back: LVT to SLVT, where the swap raises that endpoint's setup
# slack and neither lowers the worst hold slack nor adds a pin over a limit.
# Run 25 of the top ended at -4.42 ps of setup in this stage's own analysis,
# on the core reset's long run to the partitions in the east (u_port3 and
# u_port7), through four LVT buffers. Without the variable the pass is left
# out (the partition's stage).
if {[info exists ::env(PAE_ECO_SETUP_TARGET)] && $::env(PAE_ECO_SETUP_TARGET) ne ""} {
  set setup_target $::env(PAE_ECO_SETUP_TARGET)
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
  utl::info FLW 967 "ECO: [llength $ends] setup endpoints below $setup_target ps"
  for {set round 0} {$round < 3} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[get_pins -quiet $endpoint] eq ""} {
        continue
      }
      set path_cells [pae_path_cells $path $tried 1]
      foreach name [lreverse $path_cells] {
        dict set tried $name 1
        lappend cells [list $name $endpoint]
      }
    }
    if {[llength $cells] == 0} {
      break
    }
    foreach entry $cells {
      lassign $entry name endpoint
      set cell [get_cells $name]
      set twin [pae_twin [get_property $cell ref_name] L SL]
      if {$twin ne ""} {
        pae_try $cell $twin "setup" $endpoint
      }
    }
  }
}

set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 964 "ECO: [expr {[llength $swaps] / 2}] cells swapped, $left hold endpoints below 0, [pae_state]"
set out [open $swaps_file w]
puts $out $swaps
close $out
