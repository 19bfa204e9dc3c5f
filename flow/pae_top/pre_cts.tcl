# Clock wires are estimated on M5, where the branches are routed (19 ohm/um),
# not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(PAE_CLOCK_TAP_CELL)]

# partition clock pins below a trunk net
proc pae_partitions_below {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      incr count
    } elseif {[string match clock_trunk_* [$inst getName]]} {
      incr count [pae_partitions_below [[$inst findITerm Y] getNet]]
    }
  }
  return $count
}

# Trunk nets that every partition's clock passes, each with its depth below
# the port and its extent. Taps go only there, so that the H-tree's branches
# stay loaded alike.
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr partitions
  }
}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} {
    continue
  }
  if {[pae_partitions_below [[$inst findITerm Y] getNet]] < $partitions} {
    continue
  }
  set depth 0
  set stage $inst
  while {1} {
    set driver ""
    foreach pin [[[$stage findITerm A] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr depth
    set stage $driver
  }
  set net [[$inst findITerm Y] getNet]
  set extent {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      set box [[$pin getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$extent eq ""} {
      set extent [list $x $y $x $y]
    }
    lassign $extent x0 y0 x1 y1
    set extent [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lappend trunk_nets [list $depth $net $extent]
}
set trunk_nets [lsort -integer -index 0 $trunk_nets]
set ::pae_trunk_nets $trunk_nets
set ::pae_dbu $dbu

# PAE_TAP_TRUNK = latest hangs every tap, the clock gates' too, on the
# latest trunk net that all partitions' clocks pass (the output of
# clock_trunk_middle), not on the earliest near them. The partitions' clock
# comes down about 330 ps of trunk at SS, mostly wire, which is hardly faster
# at FF (313 ps in run 22's sign-off), while the top's registers were reached
# from the trunk's root through chains of 20 to 30 delay buffers, which are
# about 1.6 times faster at FF. Balanced at SS, the top's registers were then
# about 95 ps ahead of the partitions' at FF: 111.3 ps of skew over the
# hierarchy, hold at -15.1 ps there, and -35.4 ps at the partitions'
# flow-control inputs in sign-off, whose setup at SS left too little room
# for the delay that hold wanted. From the later net, some 145 ps of the
# top's path at SS is trunk wire in place of delay buffers.
set ::pae_tap_trunk [expr {[info exists ::env(PAE_TAP_TRUNK)] ? $::env(PAE_TAP_TRUNK) : "earliest"}]
if {$::pae_tap_trunk ni {earliest latest}} {
  error "pre-CTS: PAE_TAP_TRUNK is '$::pae_tap_trunk', neither earliest nor latest"
}
utl::info FLW 935 "taps on the [expr {$::pae_tap_trunk eq "latest" ? "latest" : "earliest"}] trunk net that all partitions' clocks pass: [[lindex [lindex $trunk_nets [expr {$::pae_tap_trunk eq "latest" ? "end" : 0}]] 1] getName]"

# The earliest trunk net within 30 um of a point, else the nearest one, with
# the point on it nearest to the given one. A tap stands there, so that the
# trunk carries only its input and the tap drives the wire to its registers.
proc pae_trunk_net {x y} {
  if {$::pae_tap_trunk eq "latest"} {
    lassign [lindex $::pae_trunk_nets end] depth net extent
    lassign $extent x0 y0 x1 y1
    return [list $net [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  }
  set best ""
  set best_distance 0
  foreach entry $::pae_trunk_nets {
    lassign $entry depth net extent
    lassign $extent x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    set point [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    if {$distance <= 30 * $::pae_dbu} {
      return [list $net {*}$point]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best [list $net {*}$point]
      set best_distance $distance
    }
  }
  return $best
}

# A tap of the whole strip and spine gives the tree builder an L-shaped
# region, whose inner branch points land on the partitions' edges, far from
# their sinks. The registers are grouped instead into spine segments of
# 100 um and strip segments of 80 um, each with a tap at its centre that the
# nearest early trunk net drives.
set north [[$block findInst u_port0] getBBox]
set south [[$block findInst u_port4] getBBox]
set spine_low [$south yMax]
set spine_high [$north yMin]
set strip_edge [$north xMin]
set groups [dict create]
set old_taps {}
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} {
    continue
  }
  lappend old_taps $inst
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $strip_edge} {
      set key strip[expr {$y / (80 * $dbu)}]
    } elseif {$y >= $spine_low && $y <= $spine_high} {
      set key spine[expr {$x / (100 * $dbu)}]
    } else {
      set key edge[expr {$x / (100 * $dbu)}]_[expr {$y > $spine_high}]
    }
    dict lappend groups $key [list $pin $x $y]
  }
}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lassign [pae_trunk_net $x $y] trunk x y
  set tap [odb::dbInst_create $block $tap_master clock_tap_$key]
  set net [odb::dbNet_create $block clock_tap_$key]
  $net setSigType CLOCK
  foreach member $members {
    set pin [lindex $member 0]
    $pin disconnect
    $pin connect $net
  }
  $trunk setDoNotTouch 0
  [$tap findITerm A] connect $trunk
  $trunk setDoNotTouch 1
  [$tap findITerm Y] connect $net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  utl::info FLW 933 "clock_tap_$key: [llength $members] clock pins, from [$trunk getName]"
}

# the floorplan's taps, now without loads
foreach inst $old_taps {
  set net [[$inst findITerm Y] getNet]
  set trunk [[$inst findITerm A] getNet]
  $inst setDoNotTouch 0
  $trunk setDoNotTouch 0
  odb::dbInst_destroy $inst
  $trunk setDoNotTouch 1
  odb::dbNet_destroy $net
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps $inst
  }
}

# Each clock gate gets a tap of its own on the trunk's first net (the latest
# with PAE_TAP_TRUNK = latest), so that its deeper gated branch is balanced
# on its own.
set gates 0
lassign [lindex $trunk_nets [expr {$::pae_tap_trunk eq "latest" ? "end" : 0}]] depth trunk extent
lassign $extent x0 y0 x1 y1
foreach tap $taps {
  foreach pin [[[$tap findITerm Y] getNet] getITerms] {
    set inst [$pin getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$pin getMTerm] getName] ne "CLK"} {
      continue
    }
    set gate_tap [odb::dbInst_create $block $tap_master clock_gate_tap$gates]
    set gate_net [odb::dbNet_create $block clock_gate_tap$gates]
    $gate_net setSigType CLOCK
    $trunk setDoNotTouch 0
    [$gate_tap findITerm A] connect $trunk
    $trunk setDoNotTouch 1
    $pin disconnect
    $pin connect $gate_net
    [$gate_tap findITerm Y] connect $gate_net
    lassign [$inst getLocation] x y
    $gate_tap setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
    $gate_tap setPlacementStatus PLACED
    incr gates
  }
}
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_gate_tap* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 934 "$gates clock gates on taps of their own"

# The trunk was built at the floorplan. The tree builder gets only the taps,
# the nets behind the clock gates and fabric_clk, since without that list it
# would buffer the trunk again.
set roots {}
foreach tap $taps {
  lappend roots [[[$tap findITerm Y] getNet] getName]
}
set fabric [[$block findBTerm fabric_clk] getNet]
lappend roots [$fabric getName]

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}

# No -repair_clock_nets: it reaches the trunk's long nets, which are held from
# repair, and stops there (RSZ-3006).
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels -apply_ndr none \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $roots]
utl::info FLW 932 "clock tree roots: $roots"
