# A second design repair after the flow's own at global routing. The flow
# repairs, then legalizes, and routes the moved nets again; the buffers that
# the repair put in a channel or over a partition, where no row lies, are
# legalized up to 100 um away, and the nets between them were then routed as
# they stood. In run 17 such a two-pin net ran 275 um on M2 and M3 from the
# north edge band down a channel to the spine, and sign-off read 0.765 ns of
# slew on it against 0.32 (267 pins over the limit). This round sees those
# nets as routed and repairs them with wider margins than the flow's
# (PAE_GRT_SLEW_MARGIN and PAE_GRT_CAP_MARGIN, in percent): sign-off's
# extraction of run 19 read more than the estimate here, 33 pins over the
# slew limit at SS where the flow saw 18, and one pin over its capacitance
# limit (25.83 fF against 23.04).
#
# The second design repair undoes some of the flow's hold repair before it:
# in run 29 it took the worst hold from +8.2 to -6.0 ps (254 buffers, 51
# cells resized), and sign-off read -8.0 ps at FF on 20 endpoints. A timing
# repair after it stops with EST-0104 (inconsistent parasitics state), so
# the hold endpoints left below the flow's margin get buffers of their own
# after it (pae_hold_buffers below). That comes ahead of the size-up, whose
# estimates inside an incremental route leave the parasitics in the state
# that EST-0104 reports.
#
# Run 19 repaired timing a second time here, to little effect. In run 20 that
# repair's incremental global route stopped with GRT-0229 (an edge's usage
# read 65535, below zero, at the spine's south edge beside u_port5's pins),
# and it was dropped.
proc pae_grt_state {label} {
  estimate_parasitics -global_routing
  utl::info FLW 940 "after global routing, $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# pins over the slew or capacitance limit, from OpenSTA's own report; a line
# of the report that is neither a header nor a violation stops the stage
proc pae_violators {} {
  set file $::env(REPORTS_DIR)/5_1_grt_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  foreach line [split [read [open $file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "size-up: cannot read the line '$line' of $file"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Output ports whose wire runs far from their port buffer get a second buffer
# at the port. The flow's port buffers stand by their drivers, and the design
# repair leaves a net that ends on a port alone: in run 20 the scan outputs
# ran up to 700 um from the partitions to the west edge and read up to 4.0 ns
# of slew at their ports against the design's limit of 320 ps.
#
# A port that the estimate reads within its limit can still be over it in
# sign-off: in run 22 the scan outputs scan_out[4] and scan_out[5] were driven
# by BUFx3 port buffers on the spine, about 200 um from their ports, and read
# 0.356 and 0.332 ns. So every output port whose driver stands more than
# PAE_PORT_END_DISTANCE um (Manhattan) away gets the buffer too.
proc pae_far_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set at [$iterm getBBox]
      set distance [expr {(abs(([$at xMin] + [$at xMax]) / 2 - $px) + abs(([$at yMin] + [$at yMax]) / 2 - $py)) / double($dbu)}]
      if {$distance > $::env(PAE_PORT_END_DISTANCE)} {
        lappend far [$bterm getName]
      }
    }
  }
  return $far
}

proc pae_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set names [pae_violators]
  set far 0
  foreach name [pae_far_outputs] {
    if {$name ni $names} {
      lappend names $name
      incr far
    }
  }
  utl::info FLW 949 "port ends: $far output ports within their limit but more than $::env(PAE_PORT_END_DISTANCE) um from their driver"
  foreach name $names {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      continue
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    insert_buffer -buffer_cell $::env(PAE_FANOUT_CELL) -load_pins [list [sta::find_pin $name]] \
      -location [list $x $y] -buffer_name "port_end_$count" -net_name "port_end_${count}_net"
    incr count
  }
  utl::info FLW 947 "port ends: $count output ports got a buffer at the port"
}

# Sign-off's extraction reads a signal wire on M7 over a partition, among
# the grid's M7 straps (a pair every 5.4 um since run 24) and the buses
# beside it, at about 0.26 fF/um, against the platform's 0.147. In run 25 a
# scan-input net across u_port0 read 68.0 fF and 0.413 ns of slew at SS,
# where this estimate gave 41.2 fF, inside the repair's margin. The second
# repair and the size-up below take M7 at 0.25 fF/um.
set_layer_rc -layer M7 -capacitance 0.25

source [file join [file dirname [info script]] port_wires.tcl]

pae_grt_state "the flow's repair, M7 at 0.25 fF/um"
# The buffer's legalization needs the detailed placer set up first (without
# it, insert_buffer stopped on a floating-point exception in run 20).
global_route -start_incremental
detailed_placement
pae_port_buffers
# repeaters on the port paths' long wires, the port buffers' inputs among
# them (port_wires.tcl)
pae_port_repeaters $::env(PAE_PORT_REPEAT_DISTANCE) $::env(PAE_FANOUT_CELL)
repair_design -verbose -slew_margin $::env(PAE_GRT_SLEW_MARGIN) -cap_margin $::env(PAE_GRT_CAP_MARGIN)
detailed_placement
global_route -end_incremental
pae_grt_state "a second design repair at wider margins"

# hold endpoints below the margin, one buffer a round before each load pin
proc pae_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin $::env(HOLD_SLACK_MARGIN)
  set floor $::env(PAE_GRT_HOLD_SETUP)
  set inserted 0
  set skipped {}
  for {set round 0} {$round < $::env(PAE_GRT_HOLD_ROUNDS)} {incr round} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set chosen {}
    foreach {endpoint hold} $found {
      set pin [get_pins -quiet $endpoint]
      if {$pin eq "" || $endpoint in $skipped} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $floor} {
        utl::warn FLW 982 [format "hold buffers: %s (hold %.1f ps) left, its setup slack is %.1f ps" $endpoint $hold $setup]
        lappend skipped $endpoint
        continue
      }
      lappend chosen $endpoint $hold
    }
    if {[llength $chosen] == 0} {
      break
    }
    global_route -start_incremental
    foreach {endpoint hold} $chosen {
      set pin [get_pins $endpoint]
      set term [sta::sta_to_db_pin $pin]
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $::env(PAE_GRT_HOLD_CELL) -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_grt_$inserted -net_name hold_grt_${inserted}_net
      incr inserted
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 981 [format "hold buffers: round %d, %d endpoints below %.1f ps, worst hold now %.1f ps, setup %.1f ps" \
      $round [expr {[llength $chosen] / 2}] $margin [sta::worst_slack -min] [sta::worst_slack -max]]
  }
  utl::info FLW 983 "hold buffers: $inserted inserted, [llength $skipped] endpoints left for their setup slack"
}
# Endpoints that the routed top of an earlier run read below the margin at
# FF, with the buffers each needs (hold_feedback.tcl). The estimate here
# read them inside its margin: in run 30 the flow-control inputs of
# u_port0, u_port1, u_port4 and u_port5 were above +10 ps here, with the
# flow's 25 ps of hold uncertainty, and at -9.4 to -5.3 ps on the routed
# database, whose extraction agrees with sign-off's.
proc pae_hold_feedback {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  global_route -start_incremental
  foreach line [split [read [open $::env(PAE_GRT_HOLD_FEEDBACK)]] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is integer [lindex $line 1]]} {
      error "hold feedback: cannot read the line '$line'"
    }
    lassign $line endpoint buffers
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      error "hold feedback: no pin $endpoint in the design"
    }
    for {set k 0} {$k < $buffers} {incr k} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $::env(PAE_GRT_HOLD_FEEDBACK_CELL) -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_feedback_$inserted -net_name hold_feedback_${inserted}_net
      incr inserted
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 984 "hold feedback: $inserted buffers before the endpoints of $::env(PAE_GRT_HOLD_FEEDBACK)"
}
if {[info exists ::env(PAE_GRT_HOLD_FEEDBACK)] && $::env(PAE_GRT_HOLD_FEEDBACK) ne ""} {
  pae_hold_feedback
}
pae_hold_buffers
pae_grt_state "hold buffers inserted"

# The design repair leaves nets that carry a constant alone. In run 19 an
# OR3x1 in the key derivation core, with two inputs tied high, drove 18 loads
# and 22 fF of wire to 0.37 ns at global routing, and 0.414 ns in sign-off,
# against 0.32: sign-off's electrical check times the slew of every net. The
# driver of each net still over its slew or capacitance limit here is sized
# up within its family, one size at a time, until the net passes or the
# family ends.

proc pae_family {master} {
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(L|SL|R)$} $master -> base size fast vt]} {
    return {}
  }
  set members {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    set barred [get_property $cell dont_use]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    lappend members [list [get_property $cell area] $name]
  }
  return [lmap member [lsort -real -index 0 -unique $members] {lindex $member 1}]
}

set sized 0
set drivers {}
foreach pin [pae_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [sta::net_driver_pins $net] 0]
  set cell [get_cells -quiet -of_objects $driver]
  # the trunk, its repeaters and the taps are held from repair
  if {$cell eq "" || [get_full_name $cell] in $drivers || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    continue
  }
  lappend drivers [get_full_name $cell]
}
global_route -start_incremental
foreach name $drivers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set family [pae_family $master]
  set at [lsearch $family $master]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach bigger [lrange $family [expr {$at + 1}] end] {
    if {$at < 0} {
      break
    }
    replace_cell $cell $bigger
    estimate_parasitics -global_routing
    if {[expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] < $before} {
      break
    }
  }
  set after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$after < $before} {
    incr sized
    utl::info FLW 944 "size-up: $name $master to [get_property $cell ref_name], $before to $after pins over a limit"
  } else {
    replace_cell $cell $master
    utl::info FLW 945 "size-up: $name kept as $master, no larger size in [llength $family] of its family brought it within its limit"
  }
}
detailed_placement
global_route -end_incremental
pae_grt_state "$sized drivers sized up"

# The trunk's long runs are kept on M6 and M7. The global router put run
# 19's run north on M5 (189 um at 25.6 ohm/um in sign-off's extraction),
# since the trunk's rule widens only M6 and M7 and so costs more tracks
# there, and that wire took 72 ps at SS, twice a run east on M6. Each guide
# of a trunk net that runs at least 10 um on M5 moves to M7, and each on M4
# to M6; its two end cells keep the layers between, so that the router
# still reaches the run's neighbours. This comes last, since an incremental
# global route writes the guides again.
proc pae_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set minimum [expr {10 * [$block getDbUnitsPerMicron]}]
  set moves {M5 {M7 M6} M4 {M6 M5}}
  set moved 0
  set length 0
  foreach net [$block getNets] {
    if {![string match clock_trunk_* [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set name [$layer getName]
      if {![dict exists $moves $name] || [[$guide getViaLayer] getName] ne $name} {
        continue
      }
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
      set run [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
      if {$run < $minimum} {
        continue
      }
      lassign [dict get $moves $name] target between
      set target [$tech findLayer $target]
      set between [$tech findLayer $between]
      if {$vertical} {
        set cell [expr {$x1 - $x0}]
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
      } else {
        set cell [expr {$y1 - $y0}]
        set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
      }
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0
      foreach end $ends {
        set rect [odb::new_Rect {*}$end]
        odb::dbGuide_create $net $layer $between $rect 0
        odb::dbGuide_create $net $between $target $rect 0
        odb::dbGuide_create $net $between $between $rect 0
        odb::dbGuide_create $net $layer $layer $rect 0
      }
      incr moved
      incr length $run
    }
  }
  utl::info FLW 943 [format "trunk guides: %d runs, %.1f um, moved up to M6 and M7" $moved [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
pae_trunk_guides
