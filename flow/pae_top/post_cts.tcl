set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins below a net, through the tree's buffers and clock gates
proc pae_clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend sinks [$inst getName]/[[$pin getMTerm] getName]
      }
    }
  }
  return $sinks
}

# arrivals at pins, optionally counted from a tap whose own arrival is given
proc pae_arrivals {pins {tap ""} {tap_arrival 0.0}} {
  set offset 0.0
  if {$tap ne ""} {
    set offset [expr {$tap_arrival - [get_property [get_pins $tap/A] arrival_max_rise]}]
  }
  set values {}
  foreach pin $pins {
    lappend values [expr {[get_property [get_pins $pin] arrival_max_rise] + $offset}]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# The partitions' own insertion delay, from pin to register, is carried by
# their views as max_clock_tree_path at the slow corner.
proc pae_view_latency {} {
  if {[info exists ::env(PAE_PORT_CLOCK_LATENCY)]} {
    return $::env(PAE_PORT_CLOCK_LATENCY)
  }
  set text [read [open $::env(PORT_VIEWS)/pae_port_slow.lib]]
  set start [string first {pin("core_clk")} $text]
  set at [string first max_clock_tree_path $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> latency]} {
    error "post-CTS: no max_clock_tree_path on core_clk in the partition's view"
  }
  return $latency
}

# partition clock pins at the trunk's leaves
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_port"} {
    lappend partition_pins [$inst getName]/core_clk
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]] || [string match clock_gate_tap* [$inst getName]]} {
    lappend taps $inst
  }
}

# The tree builder moves each tap to the centre of its registers, so a tap
# far from the trunk hung on the trunk's net by a long wire. In run 25 the
# strip's and spine's taps gave clock_trunk_middle some 1,400 um of branches
# besides its run east, which slowed every partition's clock and broke the
# slew limit at the strip taps' inputs (0.394 ns). Such a tap is driven by a
# repeater at the nearest point of the trunk's run, so that the trunk's net
# keeps only a stub. Its net is named as the trunk's, so that global routing
# keeps its long run on M6 and M7.
proc pae_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeater_master [[ord::get_db] findMaster $::env(PAE_TAP_REPEATER_CELL)]
set repeaters 0
set ::pae_held {}
foreach tap $taps {
  set trunk [[$tap findITerm A] getNet]
  set run {}
  foreach pin [$trunk getITerms] {
    if {![string match clock_trunk_* [[$pin getInst] getName]]} {
      continue
    }
    lassign [pae_center [[$pin getInst] getBBox]] x y
    if {$run eq ""} {
      set run [list $x $y $x $y]
    }
    lassign $run x0 y0 x1 y1
    set run [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $run x0 y0 x1 y1
  lassign [pae_center [$tap getBBox]] tx ty
  set x [expr {min(max($tx, $x0), $x1)}]
  set y [expr {min(max($ty, $y0), $y1)}]
  set distance [expr {abs($tx - $x) + abs($ty - $y)}]
  if {$distance <= $::env(PAE_TAP_REPEATER_DISTANCE) * $dbu} {
    continue
  }
  # A tap farther than PAE_TAP_REPEATER_SPAN gets a chain of repeaters, evenly
  # spaced along the path that runs first along the trunk's axis and then to
  # the tap. In run 27 one repeater drove clock_tap_strip3 over 270 um, and the
  # tap's input read 0.381 ns at SS.
  set count [expr {int(ceil(double($distance) / ($::env(PAE_TAP_REPEATER_SPAN) * $dbu)))}]
  set dx [expr {$tx - $x}]
  set dy [expr {$ty - $y}]
  $trunk setDoNotTouch 0
  $tap setDoNotTouch 0
  [$tap findITerm A] disconnect
  set driver_net $trunk
  for {set k 0} {$k < $count} {incr k} {
    set name clock_trunk_[$tap getName]
    if {$k > 0} {
      append name _$k
    }
    # point k/count of the way along the path, horizontal leg first
    set along [expr {double($distance) * $k / $count}]
    if {$along <= abs($dx)} {
      set rx [expr {round($x + ($dx < 0 ? -$along : $along))}]
      set ry $y
    } else {
      set rx $tx
      set ry [expr {round($y + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]
    }
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $net
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    lappend ::pae_held $repeater $net
    set driver_net $net
    incr repeaters
  }
  [$tap findITerm A] connect $driver_net
  $tap setDoNotTouch 1
  $trunk setDoNotTouch 1
  utl::info FLW 936 [format "%s drives %s by %d repeaters, %.1f um from [$trunk getName]" clock_trunk_[$tap getName] [$tap getName] $count [expr {double($distance) / $dbu}]]
}
utl::info FLW 937 "$repeaters taps driven by repeaters on the trunk"

# The tree builder puts fabric_clk's root buffer at its registers, which
# stood 176 um from the port in run 25, and the port's driving cell read
# 0.326 ns of slew there. A repeater at the port drives that wire.
set fabric_port [$block findBTerm fabric_clk]
set fabric_net [$fabric_port getNet]
set port_box [$fabric_port getBBox]
set core [$block getCoreArea]
set px [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set py [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set far 0
foreach pin [$fabric_net getITerms] {
  lassign [pae_center [[$pin getInst] getBBox]] x y
  if {abs($x - $px) + abs($y - $py) > $::env(PAE_TAP_REPEATER_DISTANCE) * $dbu} {
    set far 1
  }
}
if {$far} {
  set repeater [odb::dbInst_create $block $repeater_master clock_fabric_port]
  set net [odb::dbNet_create $block clock_fabric_port]
  $net setSigType CLOCK
  foreach pin [$fabric_net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  [$repeater findITerm A] connect $fabric_net
  [$repeater findITerm Y] connect $net
  $repeater setLocation $px $py
  $repeater setPlacementStatus PLACED
  lappend ::pae_held $repeater
  utl::info FLW 938 "clock_fabric_port drives fabric_clk's tree from the port"
}

# The repeaters are held from repair only once their supplies are connected,
# since global_connect skips held cells (run 27 left 14 supply pins open).
global_connect
foreach object $::pae_held {
  $object setDoNotTouch 1
}

# The estimate takes one wire for every clock net, but the trunk is routed at
# triple width on M6 and M7 and the branches on M5. Each side is measured with
# its own wire.
lassign $::env(PAE_TRUNK_WIRE_RC) trunk_resistance trunk_capacitance
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance
estimate_parasitics -placement
lassign [pae_arrivals $partition_pins] pin_mean pin_min pin_max
set tap_arrivals {}
foreach tap $taps {
  dict set tap_arrivals [$tap getName] [get_property [get_pins [$tap getName]/A] arrival_max_rise]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set view_latency [pae_view_latency]
set target [expr {$pin_mean + $view_latency}]

# Each branch's latest register is balanced to the partitions' latest. With
# the branch's mean there instead, as up to run 25, the top's registers came
# up to 26 ps after every partition's and set the insertion delay over the
# hierarchy. Delay can only be added, so a branch that is later than the
# partitions' registers sets the target for the others.
foreach tap $taps {
  set name [$tap getName]
  set pins [pae_clock_sinks [[$tap findITerm Y] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [pae_arrivals $pins $name [dict get $tap_arrivals $name]] mean low high
  set target [expr {max($target, $high)}]
}
utl::info FLW 941 [format "partition clock pins: mean %.1f ps, spread %.1f ps, plus %.1f ps inside; top target %.1f ps" $pin_mean [expr {$pin_max - $pin_min}] $view_latency $target]

# The top's own registers are balanced to the partitions' registers by a
# chain of delay buffers at the root of each tap's branch. The chain is built
# in odb, since the tap that drives it is held from repair.
proc pae_delay_add {tap index} {
  set block [ord::get_db_block]
  set root_net [[$tap findITerm Y] getNet]
  set name clock_delay_[string range [$tap getName] 6 end]_$index
  set delay [odb::dbInst_create $block $::pae_delay_master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  foreach pin [$root_net getITerms] {
    if {![$pin isOutputSignal]} {
      $pin disconnect
      $pin connect $delayed
    }
  }
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $delayed
  lassign [$tap getLocation] x y
  $delay setLocation [expr {$x + [[$tap getMaster] getWidth]}] $y
  $delay setPlacementStatus PLACED
}

# the buffer next to the tap, which was added last
proc pae_delay_remove {tap} {
  set root_net [[$tap findITerm Y] getNet]
  foreach pin [$root_net getITerms] {
    if {![$pin isOutputSignal]} {
      set delay [$pin getInst]
    }
  }
  set delayed [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  foreach pin [$delayed getITerms] {
    $pin disconnect
    $pin connect $root_net
  }
  odb::dbNet_destroy $delayed
}

set ::pae_delay_master [[ord::get_db] findMaster $::env(PAE_CLOCK_DELAY_CELL)]
foreach tap $taps {
  set name [$tap getName]
  set pins [pae_clock_sinks [[$tap findITerm Y] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set tap_arrival [dict get $tap_arrivals $name]
  lassign [pae_arrivals $pins $name $tap_arrival] mean low high
  set aim [expr {$target - ($high - $mean)}]
  set added 0

  # one buffer gives the step, the rest of the estimate follows at once
  if {$mean < $aim} {
    set before $mean
    pae_delay_add $tap $added
    incr added
    estimate_parasitics -placement
    lassign [pae_arrivals $pins $name $tap_arrival] mean
    set step [expr {max(1.0, $mean - $before)}]
    set more [expr {max(0, int(($aim - $mean) / $step))}]
    for {set i 0} {$i < $more} {incr i} {
      pae_delay_add $tap $added
      incr added
    }
    estimate_parasitics -placement
    lassign [pae_arrivals $pins $name $tap_arrival] mean

    # then one at a time, while that brings the mean nearer
    while {$added < 60} {
      set before $mean
      if {$mean < $aim} {
        pae_delay_add $tap $added
        incr added
      } elseif {$added > 0} {
        pae_delay_remove $tap
        incr added -1
      } else {
        break
      }
      estimate_parasitics -placement
      lassign [pae_arrivals $pins $name $tap_arrival] mean
      if {abs($mean - $aim) >= abs($before - $aim)} {
        if {$mean > $before} {
          pae_delay_remove $tap
          incr added -1
        } else {
          pae_delay_add $tap $added
          incr added
        }
        estimate_parasitics -placement
        break
      }
    }
  }
  lassign [pae_arrivals $pins $name $tap_arrival] mean low high
  utl::info FLW 942 [format "%s: %d clock pins, mean %.1f ps, latest %.1f ps against %.1f ps, spread %.1f ps, %d delay buffers" \
    $name [llength $pins] $mean $high $target [expr {$high - $low}] $added]
}
global_connect

# Repair sees the trunk's wire on every clock net, since the trunk carries
# most of the clock's wire delay and the partitions' pins hang on it.
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PAE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The platform bars the HB delay cells with the other *xp* cells, and hold
# repair of the scan paths then strings plain buffers until it stops at its
# buffer limit (RSZ-0060). The delay cells are freed for this repair.
# The repair buffers some 2,500 stream inputs of the partitions, and a clean
# build of the run 20 flow reached the default limit of 20% of the top's
# instances at 7,925 hold buffers with 321 ps of hold TNS left (RSZ-0060,
# which stops the flow), so the limit is 40% here.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40

# A tap's branch buffers and delay chain stood side by side in one row of
# the spine in run 14, and the supply rail under them read the top's worst
# drop (3.2% of VDD against 2%). Padding spreads them over the rows around.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clock_delay_)} [$inst getName]]} {
    lappend clock_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $clock_cells] -left 4 -right 4
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
