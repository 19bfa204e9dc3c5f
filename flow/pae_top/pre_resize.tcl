# Buffer trees for the top's high-fanout signal nets, ahead of the flow's
# design repair. Left to the repair, a select net of the key derivation core
# (the load of its 512 message-schedule bits, about 870 loads over the fence)
# became a chain of fourteen BUFx16f and BUFx24 buffers in series, each taking
# the next cluster of loads, and run 17 missed setup by 54.9 ps on it at SS.
# Here the loads of every such net are split by location, into halves along
# their wider spread, until each group holds at most PAE_FANOUT_GROUP loads;
# each group gets a buffer at its centre, and the driver's new loads (the
# buffers) are grouped again, so that the net becomes a tree whose depth
# grows with the logarithm of its fanout. The repair then sizes the buffers.
#
# Clock nets (any load on a clock pin) and nets of fewer than
# PAE_FANOUT_LIMIT loads are left alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit $::env(PAE_FANOUT_LIMIT)
set group $::env(PAE_FANOUT_GROUP)
set cell [get_full_name [lindex [get_lib_cells $::env(PAE_FANOUT_CELL)] 0]]

proc pae_fanout_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      lappend loads $it
    }
  }
  return $loads
}

proc pae_fanout_is_clock {loads} {
  foreach it $loads {
    set name [[$it getMTerm] getName]
    if {$name eq "CLK" || $name eq "clk" || $name eq "core_clk" || $name eq "fabric_clk"} {
      return 1
    }
  }
  return 0
}

proc pae_fanout_point {it} {
  set box [[$it getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split {iterm x y} entries into groups of at most $size by halving along the wider spread
proc pae_fanout_split {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lsort -integer [lmap e $entries {lindex $e 1}]]
  set ys [lsort -integer [lmap e $entries {lindex $e 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pae_fanout_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [pae_fanout_split [lrange $sorted $half end] $size]]
}

# Nets that reach several partitions get a buffer for each partition, at
# that partition's pins, so that the wire along the spine ends on buffers
# and not on the partitions' inputs. In run 19 one INVx13 in the spine drove
# cfg_data[60] of all eight partitions over 577 um, with nothing in between:
# the partitions' views hold no limit on an input's slew, so neither the
# repair nor sign-off's electrical check saw it, and over the hierarchy the
# wire and the first buffer inside u_port3 took 961 ps (setup -181.1 ps at
# SS).
proc pae_partition_loads {net} {
  set byinst [dict create]
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend byinst [$inst getName] $it
    }
  }
  return $byinst
}

set feeds 0
set fed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  set byinst [pae_partition_loads $net]
  if {[dict size $byinst] < 2 || [pae_fanout_is_clock [pae_fanout_loads $net]]} {
    continue
  }
  dict for {inst its} $byinst {
    set pins {}
    set sx 0
    set sy 0
    foreach it $its {
      lappend pins [sta::find_pin "$inst/[[$it getMTerm] getName]"]
      lassign [$it getAvgXY] found x y
      if {!$found} {
        error "partition feeds: no pin shape for $inst/[[$it getMTerm] getName]"
      }
      incr sx $x
      incr sy $y
    }
    set x [expr {double($sx) / [llength $its] / $dbu}]
    set y [expr {double($sy) / [llength $its] / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name "partition_feed_$feeds" -net_name "partition_feed_${feeds}_net"
    incr feeds
  }
  incr fed
}
utl::info FLW 935 "partition feeds: $feeds buffers on $fed nets that reach more than one partition"

# Ports on the west edge that lie north or south of the spine, with the far
# end of their net in the spine east of the west strip (the scan chains'
# ports, which lie north of the spine, and their partitions' pins along it),
# get a buffer where the west strip meets the spine. The net's two legs then
# run along the strip and along the spine, where the repair can place its
# repeaters. Left to the repair, such a net took the Steiner corner over a
# partition: in run 27 six repeaters in the north edge band and the spine
# drove 180 to 230 um of M7 across u_port0 and u_port1, and their loads read
# up to 0.419 ns of slew at SS against 0.32.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
set die [$block getDieArea]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
set strip_x [$die xMax]
foreach box $partition_boxes {
  if {[$box yMax] < $mid_y} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
  set strip_x [expr {min($strip_x, [$box xMin])}]
}
if {[llength $partition_boxes] != 8 || $spine_y0 >= $spine_y1} {
  error "port corners: no spine found between the partitions"
}
set margin [expr {$::env(PAE_PORT_CORNER_MARGIN) * $dbu}]
set corner_x [expr {double($strip_x) / $dbu - $::env(PAE_PORT_CORNER_INSET)}]
set corner_y [expr {double($spine_y0 + $spine_y1) / 2 / $dbu}]
set corners 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] > [$die xMin] + $margin || ($py > $spine_y0 - $margin && $py < $spine_y1 + $margin)} {
    continue
  }
  set pins {}
  set sx 0
  set sy 0
  set n 0
  set clock 0
  foreach it [$net getITerms] {
    lassign [pae_fanout_point $it] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
    if {[$it isInputSignal]} {
      lappend pins [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
      set clock [expr {$clock || [pae_fanout_is_clock [list $it]]}]
    }
  }
  if {$n == 0 || $clock || [llength [$net getBTerms]] != 1} {
    continue
  }
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  if {$cx < $strip_x || $cy < $spine_y0 - $margin || $cy > $spine_y1 + $margin} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $pins] == 0} {
      continue
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set pins [list [sta::find_pin [$bterm getName]]]
  } else {
    continue
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $corner_x $corner_y] \
    -buffer_name "port_corner_$corners" -net_name "port_corner_${corners}_net"
  incr corners
}
utl::info FLW 939 [format "port corners: %d buffers at (%.1f, %.1f)" $corners $corner_x $corner_y]
if {$corners == 0} {
  error "port corners: no west-edge port reaches the spine, which the floorplan puts there"
}

set candidates {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads [pae_fanout_loads $net]
  if {[llength $loads] < $limit || [pae_fanout_is_clock $loads]} {
    continue
  }
  lappend candidates [$net getName]
}

set buffers 0
set count 0
foreach name $candidates {
  set net [$block findNet $name]
  set fanout [llength [pae_fanout_loads $net]]
  set levels 0
  while {[llength [pae_fanout_loads $net]] > $group} {
    set entries {}
    foreach it [pae_fanout_loads $net] {
      lassign [pae_fanout_point $it] x y
      lappend entries [list $it $x $y]
    }
    foreach part [pae_fanout_split $entries $group] {
      if {[llength $part] < 2} {
        continue
      }
      set pins {}
      set sx 0
      set sy 0
      foreach e $part {
        set it [lindex $e 0]
        lappend pins [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"]
        set sx [expr {$sx + [lindex $e 1]}]
        set sy [expr {$sy + [lindex $e 2]}]
      }
      set x [expr {double($sx) / [llength $part] / $dbu}]
      set y [expr {double($sy) / [llength $part] / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name "fanout_tree_$count" -net_name "fanout_tree_${count}_net"
      incr count
      incr buffers
    }
    incr levels
    if {$levels > 8} {
      error "fanout trees: $name still has [llength [pae_fanout_loads $net]] loads after 8 levels"
    }
  }
  utl::info FLW 930 "fanout trees: $name, $fanout loads, $levels levels"
}
utl::info FLW 931 "fanout trees: $buffers buffers on [llength $candidates] nets of $limit loads or more"
