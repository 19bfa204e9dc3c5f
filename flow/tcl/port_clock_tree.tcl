# The flow sources its hooks inside a procedure, so that what the procedures
# below share is declared global.
global tree_block tree_dbu tree_keepouts tree_gates
set tree_block [ord::get_db_block]
set tree_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block $tree_block
set dbu $tree_dbu
set clock_net [[$block findBTerm core_clk] getNet]

# Items are {x y weight object}. A group is split across its longer side
# where the weight on each side is in proportion to the groups that it gets.
proc tree_split {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [tree_box $items] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set total 0
  foreach item $items {
    set total [expr {$total + [lindex $item 2]}]
  }
  set first [expr {$count / 2}]
  set target [expr {double($total) * $first / $count}]
  set sum 0
  set cut 0
  foreach item [lrange $items 0 end-1] {
    set sum [expr {$sum + [lindex $item 2]}]
    incr cut
    if {$sum >= $target} {
      break
    }
  }
  return [concat [tree_split [lrange $items 0 [expr {$cut - 1}]] $first] \
    [tree_split [lrange $items $cut end] [expr {$count - $first}]]]
}

proc tree_box {items} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Groups of at most size items within span on either side.
proc tree_groups {items size span} {
  lassign [tree_box $items] x0 y0 x1 y1
  set count [llength $items]
  if {$count <= $size && $x1 - $x0 <= $span && $y1 - $y0 <= $span} {
    return [list $items]
  }
  set groups {}
  foreach group [tree_split $items [expr {max(2, ($count + $size - 1) / $size)}]] {
    if {[llength $group] > 0} {
      set groups [concat $groups [tree_groups $group $size $span]]
    }
  }
  return $groups
}

# A group of fewer than least items joins the group nearest to it, since a
# leaf of one or two registers or a slot of one leaf came 30 ps early.
proc tree_merge {groups least} {
  set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  while {[llength $groups] > 1 && [llength [lindex $groups 0]] < $least} {
    set small [lindex $groups 0]
    set groups [lrange $groups 1 end]
    lassign [tree_box $small] x0 y0 x1 y1
    set best 0
    set best_distance ""
    set index 0
    foreach group $groups {
      lassign [tree_box $group] gx0 gy0 gx1 gy1
      set distance [expr {abs($gx0 + $gx1 - $x0 - $x1) + abs($gy0 + $gy1 - $y0 - $y1)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset groups $best [concat [lindex $groups $best] $small]
    set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  }
  return $groups
}

# A driver stands where its farthest load is nearest, which is the centre of
# the loads' box turned by 45 degrees, and out of the macros.
proc tree_centre {items} {
  set us [lsort -real [lmap item $items {expr {[lindex $item 0] + [lindex $item 1]}}]]
  set vs [lsort -real [lmap item $items {expr {[lindex $item 0] - [lindex $item 1]}}]]
  set u [expr {([lindex $us 0] + [lindex $us end]) / 2.0}]
  set v [expr {([lindex $vs 0] + [lindex $vs end]) / 2.0}]
  set x [expr {($u + $v) / 2.0}]
  set y [expr {($u - $v) / 2.0}]
  foreach box $::tree_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
        [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc tree_cell {name master x y} {
  set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $master] $name]
  tree_move $inst $x $y
  return $inst
}

proc tree_move {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::tree_dbu - [$master getWidth] / 2)}] [expr {round($y * $::tree_dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc tree_net {name} {
  set net [odb::dbNet_create $::tree_block $name]
  $net setSigType CLOCK
  return $net
}

proc tree_connect {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

proc tree_pin {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::tree_dbu}] [expr {double($y) / $::tree_dbu}]]
}

# macros, with a margin for the legalizer
set tree_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend tree_keepouts [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
      [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
  }
}

# registers by domain, the free clock and each clock gate
set domains [dict create]
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend domains free [concat [tree_pin $pin] 1 [list $pin]]
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      error "clock tree: [$inst getName] drives another clock gate"
    }
    dict lappend domains [$inst getName] [concat [tree_pin $load] 1 [list $load]]
  }
}

# Leaves hold about 30 registers within 20 um. Slots hold six leaves of free
# registers or three of gated ones, since an ICGx4 took 46 ps into six
# leaves where a BUFx12f took 29.
set leaf_size 30
set leaf_span 20
set slot_span 30
set slots {}
set leaf_count 0
dict for {domain registers} $domains {
  set leaves {}
  foreach group [tree_merge [tree_groups $registers $leaf_size $leaf_span] 8] {
    set leaf [tree_cell clkbuf_leaf_[incr leaf_count] BUFx12f_ASAP7_75t_SL {*}[tree_centre $group]]
    set net [tree_net clknet_leaf_$leaf_count]
    [$leaf findITerm Y] connect $net
    foreach register $group {
      tree_connect [lindex $register 3] $net
    }
    lappend leaves [concat [tree_pin [$leaf findITerm A]] 1 [list $leaf]]
  }
  set per_slot [expr {$domain eq "free" ? 6 : 3}]
  foreach group [tree_merge [tree_groups $leaves $per_slot $slot_span] 2] {
    lappend slots [concat [tree_centre $group] 1 [list [list $domain $group]]]
  }
}

# Each slot holds a clock gate, cloned from the original where its registers
# need more than one slot, or a buffer where its registers are free. A copy
# has the original's enable and test enable. Every gate becomes an SLVT
# ICGx4, as the rest of the tree is SLVT.
set tree_gates [dict create]

proc tree_slot {domain leaves} {
  set position [tree_centre $leaves]
  if {$domain eq "free"} {
    set inst [tree_cell clkbuf_slot_[incr ::tree_slot_count] BUFx12f_ASAP7_75t_SL {*}$position]
    set net [tree_net clknet_slot_$::tree_slot_count]
    [$inst findITerm Y] connect $net
    set input [$inst findITerm A]
  } else {
    set gate [$::tree_block findInst $domain]
    set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    dict incr ::tree_gates $domain
    set copy [expr {[dict get $::tree_gates $domain] - 1}]
    if {$copy == 0} {
      set inst $gate
      $inst swapMaster $master
      tree_move $inst {*}$position
      set net [[$inst findITerm GCLK] getNet]
    } else {
      set inst [odb::dbInst_create $::tree_block $master ${domain}_$copy 0 [$gate getModule]]
      tree_move $inst {*}$position
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [tree_net clknet_gate_[incr ::tree_gate_count]]
      [$inst findITerm GCLK] connect $net
    }
    set input [$inst findITerm CLK]
  }
  foreach leaf $leaves {
    tree_connect [[lindex $leaf 3] findITerm A] $net
  }
  return [concat $position 1 [list $input]]
}

# Upper levels split the slots evenly by count, into halves, two quarters
# in each half and eight groups in each quarter. Each driver is placed by
# its loads, from the slots up.
proc tree_level {slots fanouts masters name} {
  if {[llength $fanouts] == 0} {
    set loads [lmap slot $slots {tree_slot {*}[lindex $slot 3]}]
  } else {
    set loads {}
    set index 0
    foreach group [tree_split $slots [lindex $fanouts 0]] {
      lappend loads [tree_level $group [lrange $fanouts 1 end] [lrange $masters 1 end] ${name}_[incr index]]
    }
  }
  set inst [tree_cell clkbuf_$name [lindex $masters 0] {*}[tree_centre $loads]]
  set net [tree_net clknet_$name]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    tree_connect [lindex $load 3] $net
  }
  return [concat [tree_pin [$inst findITerm A]] 1 [list [$inst findITerm A]]]
}

# The root is two buffers side by side at the centre, each driving the
# quarter buffers of one half, since one buffer took 30 ps into the whole
# H (42 fF) and left 63 ps of slew at the quarters.
set ::tree_slot_count 0
set ::tree_gate_count 0
set roots {}
set index 0
foreach half [tree_split $slots 2] {
  lappend roots [tree_level $half {2 8} {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} root_[incr index]]
}
set centre [tree_centre $roots]
foreach root $roots {
  tree_move [[lindex $root 3] getInst] {*}$centre
}

# A buffer beside the clock pin drives the run to the root, so that the
# pin's own driver sees one buffer input rather than the run.
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_y [expr {min(max($pin_y, [$core yMin] / double($dbu) + 1), [$core yMax] / double($dbu) - 1)}]
set pin_buffer [tree_cell clkbuf_pin BUFx16f_ASAP7_75t_SL $pin_x $pin_y]
set pin_net [tree_net clknet_pin]
[$pin_buffer findITerm Y] connect $pin_net
foreach root $roots {
  tree_connect [lindex $root 3] $pin_net
}
[$pin_buffer findITerm A] connect $clock_net

foreach pin [$clock_net getITerms] {
  if {[$pin getInst] ne $pin_buffer} {
    error "clock tree: [[$pin getInst] getName] is still on core_clk"
  }
}
set gate_slots [tcl::mathop::+ {*}[dict values $tree_gates]]
utl::info FLW 926 "clock tree: $leaf_count leaves, [llength $slots] slots, of which $gate_slots hold the [dict size $tree_gates] clock gates and their copies"

set ::pae_tree_cells [llength [$block getInsts]]

# The builder adds a root buffer to every net with more than one sink that it
# is given, and skips a net with one. It is given the clock port's net, whose
# one sink is the pin buffer, so that it leaves the tree as built here.
set ::env(CTS_ARGS) "-clk_nets core_clk"
