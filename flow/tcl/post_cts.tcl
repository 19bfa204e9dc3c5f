# After the tree: SRAM clock pins tapped early, port budgets that follow the
# tree, then setup and hold repair.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {[info exists ::pae_tree_cells] && [llength [$block getInsts]] != $::pae_tree_cells} {
  error "post-CTS: the designed tree has [expr {[llength [$block getInsts]] - $::pae_tree_cells}] cells more after the builder"
}

# Leaf buffers are the tree's buffers that drive register clock pins, found
# by walking down from the SRAM's own clock net. The walk stops at clock
# gates, so that an SRAM is never clocked from a gated branch. Each SRAM clock
# pin gets a buffer of its own, fed from the tree above the leaf buffer
# nearest to it, which puts it ahead of the registers, as the clock plan asks.
proc pae_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pae_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set flops 0
      foreach load [$out getITerms] {
        if {[string match *DFF* [[[$load getInst] getMaster] getName]] || [string match SDF* [[[$load getInst] getMaster] getName]]} {
          incr flops
        }
      }
      if {$flops > 0} {
        lappend leaves $inst
      } else {
        lappend pending $out
      }
    }
  }
  return $leaves
}

set ::pae_sram_buffers 0
set ::pae_sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
foreach entry $::pae_sram_clocks {
  lassign $entry name original
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set leaves [pae_leaves [$block findNet $original]]
  if {[llength $leaves] == 0} {
    error "post-CTS: no leaf buffer below $original"
  }
  lassign [pae_center [$pin getBBox]] px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [pae_center [$leaf getBBox]] lx ly
    set d [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  set tap [[$best findITerm A] getNet]

  # Each level of the tree is about 25 ps at SS, and the SRAM's own buffer
  # about as much as a leaf, so the tap climbs the tree to land ahead of the
  # registers by the clock plan's 50 ps. It never climbs past a clock gate.
  for {set level 0} {$level < $::env(PAE_SRAM_TAP_LEVELS)} {incr level} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tap [[[$driver getInst] findITerm A] getNet]
  }

  # A buffer beside the pin keeps the SRAM's clock pin and its wire off the
  # tree's upper net, whose slew they raised to 110 ps. The designed tree
  # taps a level higher, at its root, so a second buffer beside the root
  # takes the run out to it: a BUFx8 there left 147 ps of slew at the pin.
  set box [$inst getBBox]
  set buffer [odb::dbInst_create $block $::pae_sram_buffer_master clkbuf_sram_[incr ::pae_sram_buffers]]
  if {$px > ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {[$box xMax] + $dbu}]
  } else {
    set bx [expr {[$box xMin] - $dbu - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  if {$::env(PAE_PORT_TREE) eq "designed"} {
    set run [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_sram_run_$::pae_sram_buffers]
    lassign [[[$tap getFirstOutput] getInst] getLocation] rx ry
    $run setLocation $rx [expr {$ry + [[$run getMaster] getHeight]}]
    $run setPlacementStatus PLACED
    set run_net [odb::dbNet_create $block clknet_sram_run_$::pae_sram_buffers]
    $run_net setSigType CLOCK
    [$run findITerm A] connect $tap
    [$run findITerm Y] connect $run_net
  } else {
    set run_net $tap
  }
  set sram_net [odb::dbNet_create $block clknet_sram_$::pae_sram_buffers]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $run_net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  utl::info FLW 922 "$name/clk on [$tap getName] through [$buffer getName], ahead of [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PAE_FLOW_SDC)
estimate_parasitics -placement

# the early tap, seen from each SRAM's chip-enable input
foreach entry $::pae_sram_clocks {
  report_checks -path_delay min -to [get_pins [lindex $entry 0]/ce_in] -format full_clock_expanded
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
