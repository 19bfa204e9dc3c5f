# The core_clk trunk is built and fixed here, before placement, so that the
# placer works around its few buffers instead of a reserved band. The tree
# builder later grows only the branches of the top's own registers and fabric_clk.
source $::env(FLOORPLAN_DIR)/trunk.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $trunk_buffer]
if {$master eq "NULL"} {
  error "clock trunk: no $trunk_buffer"
}

# rows and the cells already fixed in them
set ::trunk_rows [dict create]
foreach row [$block getRows] {
  dict lappend ::trunk_rows [lindex [$row getOrigin] 1] $row
}
set ::trunk_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::trunk_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the free site nearest to x in the row at y, searched outwards
proc trunk_site {x y width} {
  if {![dict exists $::trunk_rows $y]} {
    error "clock trunk: no row at [expr {$y / 1000.0}] um"
  }
  foreach row [dict get $::trunk_rows $y] {
    set box [$row getBBox]
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + (($x - $origin) / $step) * $step}]
    for {set i 0} {$i < 400} {incr i} {
      foreach candidate [list [expr {$start + $i * $step}] [expr {$start - $i * $step}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set free 1
        if {[dict exists $::trunk_taken $y]} {
          foreach span [dict get $::trunk_taken $y] {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          return [list $candidate [$row getOrient]]
        }
      }
    }
  }
  error "clock trunk: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc trunk_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set ux [expr {round($x * $::trunk_dbu)}]
  set uy [expr {round($y * $::trunk_dbu)}]
  lassign [trunk_site $ux $uy $width] site orient
  $inst setOrient $orient
  $inst setLocation $site $uy
  $inst setPlacementStatus FIRM
  dict lappend ::trunk_taken $uy [list $site [expr {$site + $width}]]
}

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# trunk buffers, each driving the next stage from its own net
set outputs [dict create]
foreach node $trunk_nodes {
  lassign $node name x y parent
  set inst [odb::dbInst_create $block $master clock_trunk_$name]
  set net [odb::dbNet_create $block clock_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$parent eq ""} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [dict get $outputs $parent]
  }
  trunk_place $inst $x $y
  dict set outputs $name $net
}

# partition clock pins at the H-tree's leaves
foreach sink $trunk_sinks {
  lassign $sink partition node
  set pin [[$block findInst $partition] findITerm core_clk]
  $pin disconnect
  $pin connect [dict get $outputs $node]
}

# The top's own registers and its clock gate wait on a tap beside the trunk.
# Once they are placed, the hook ahead of the tree regroups them on taps of
# their own.
set tap_nets {}
foreach tap $trunk_taps {
  lassign $tap name x y parent
  set inst [odb::dbInst_create $block $master clock_tap_$name]
  set net [odb::dbNet_create $block clock_tap_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect [dict get $outputs $parent]
  [$inst findITerm Y] connect $net
  trunk_place $inst $x $y
  lappend tap_nets $net
}
foreach pin [$clock_net getITerms] {
  if {[string match clock_trunk_* [[$pin getInst] getName]]} {
    continue
  }
  $pin disconnect
  $pin connect [lindex $tap_nets 0]
}

global_connect

# Double spacing on the trunk's wires, and triple width on M6 and M7, where
# its long runs lie. A width of an even number of minimum widths breaks the
# kit's M6.W.3 and M7.W.3 on short pieces. Sign-off's extraction takes a
# layer's resistance per micron whatever the width (a run east of 184 um on
# M6 read 2,405 ohm at triple width and 2,405 ohm at five times), so a wider
# rule only adds capacitance there. A wide wire on M2 to M5, where its vias reach down to the
# buffers, breaks the kit's rule of rectangles only at every via. The trunk is
# then held from repair, after its supplies are connected, since
# global_connect skips cells that are marked so.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M6:M7 *3}
set rule [$block findNonDefaultRule clock_trunk]
set leaves {}
foreach sink $trunk_sinks {
  lappend leaves [lindex $sink 1]
}
dict for {name net} $outputs {
  $net setDoNotTouch 1
  [$block findInst clock_trunk_$name] setDoNotTouch 1

  # A leaf's few microns to its partition pin keep the default rule. The pin
  # lies inside the partition's obstruction, where global routing has no
  # room for a double-width wire and reports an overflow of 200 there.
  if {$name ni $leaves} {
    $net setNonDefaultRule $rule
  }
}
foreach tap $trunk_taps {
  [$block findInst clock_tap_[lindex $tap 0]] setDoNotTouch 1
}
utl::info FLW 931 "clock trunk: [dict size $outputs] buffers, [llength $trunk_sinks] partition clock pins, [llength $tap_nets] taps"
