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
