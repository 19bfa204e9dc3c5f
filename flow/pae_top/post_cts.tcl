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

# Delay can only be added, so a branch that is later than the partitions'
# registers sets the target for the others.
foreach tap $taps {
  set name [$tap getName]
  set pins [pae_clock_sinks [[$tap findITerm Y] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [pae_arrivals $pins $name [dict get $tap_arrivals $name]] mean
  set target [expr {max($target, $mean)}]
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
  lassign [pae_arrivals $pins $name $tap_arrival] mean
  set added 0

  # one buffer gives the step, the rest of the estimate follows at once
  if {$mean < $target} {
    set before $mean
    pae_delay_add $tap $added
    incr added
    estimate_parasitics -placement
    lassign [pae_arrivals $pins $name $tap_arrival] mean
    set step [expr {max(1.0, $mean - $before)}]
    set more [expr {max(0, int(($target - $mean) / $step))}]
    for {set i 0} {$i < $more} {incr i} {
      pae_delay_add $tap $added
      incr added
    }
    estimate_parasitics -placement
    lassign [pae_arrivals $pins $name $tap_arrival] mean

    # then one at a time, while that brings the mean nearer
    while {$added < 60} {
      set before $mean
      if {$mean < $target} {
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
      if {abs($mean - $target) >= abs($before - $target)} {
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
  utl::info FLW 942 [format "%s: %d clock pins, mean %.1f ps against %.1f ps, spread %.1f ps, %d delay buffers" \
    $name [llength $pins] $mean $target [expr {$high - $low}] $added]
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
