# About 970 nets cross the west strip upwards where the register block meets
# the key derivation core (the key, the commands and the read data), against
# about 1,000 vertical tracks at the platform's derating of 0.25, and global
# routing ended with 62 cells overflowed. M5 and M7 carry no cell pins, so
# they are derated less.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10

# The plain channels between partition columns carry only the nets between
# the edge bands and the spine, and no cell can stand in them to repeat a
# net. In run 22 the scan inputs of u_port6 and u_port7 ran about 179 um down
# the channel between the first two columns on M3 (36 ohm/um in the
# platform's figures, against 19 on M5 and 12.5 on M7), and sign-off read up
# to 0.646 ns of slew against 0.32. The partitions' pins lie on their north
# and south edges only, so no net needs M3 in a channel: its capacity there
# is taken away, and the channels' runs go up to M5 and M7. The partitions'
# obstructions stop 1.08 um inside their west and east edges, and run 23,
# with the channels alone taken, routed the same nets down those strips at
# the partitions' edges (x = 198.7 and 207.8 um), so each region reaches
# 2.16 um into the partitions on both sides. There, run 24 put the nets on
# M5, about 181 um of it (25.6 ohm/um in sign-off's extraction of run 19's
# trunk), and its estimate still read three of them over the slew limit from
# a BUFx24, so M5 is taken out of the channels too, and the runs go up to M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "pae_port"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
dict for {y0 boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] - west_end y1
    lassign [lindex $boxes $i] east_start
    if {$east_start <= $west_end} {
      continue
    }
    set region [list [expr {double($west_end) / $dbu - 2.16}] [expr {double($y0) / $dbu}] \
      [expr {double($east_start) / $dbu + 2.16}] [expr {double($y1) / $dbu}]]
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr channels
  }
}
if {$channels != 6} {
  error "pre-global-route: $channels channels between partitions found, 6 expected"
}
utl::info FLW 948 "pre-global-route: M3 and M5 taken out of $channels channels between partitions"

# The top's register branches are balanced at the tree by the estimate
# (post_cts.tcl), which reads some of them apart from the partitions'
# registers once sign-off extracts the routed top. Each branch named in
# PAE_CLOCK_BALANCE gets delay buffers of the chain's own kind added at its
# root, or the chain's buffers next to the tap taken out, before global
# routing, so that the repairs after it see the clock as it will be routed.
# Each line is a tap and the change in its chain's length
# (flow/pae_top/clock_balance.txt, which gives the arrivals it was chosen from).
proc pae_clock_balance {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(PAE_CLOCK_DELAY_CELL)]
  set stream [open $::env(PAE_CLOCK_BALANCE)]
  set lines [split [read $stream] "\n"]
  close $stream
  set taps 0
  foreach line $lines {
    # a '#' begins a comment
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]] || [lindex $line 1] == 0} {
      error "clock balance: cannot read the line '$line'"
    }
    lassign $line name change
    set tap [$block findInst $name]
    if {$tap eq "NULL"} {
      error "clock balance: no tap $name in the design"
    }
    set prefix clock_delay_[string range $name 6 end]
    set count 0
    while {[$block findInst ${prefix}_$count] ne "NULL"} {
      incr count
    }
    if {$count + $change < 0} {
      error "clock balance: $name has $count delay buffers, $change asked"
    }
    set root [[$tap findITerm Y] getNet]
    set before $count
    # the buffer next to the tap is the last one added (post_cts.tcl)
    for {set k 0} {$k < -$change} {incr k} {
      incr count -1
      set delay [$block findInst ${prefix}_$count]
      if {[[$delay findITerm A] getNet] ne $root} {
        error "clock balance: ${prefix}_$count is not driven by $name"
      }
      set delayed [[$delay findITerm Y] getNet]
      odb::dbInst_destroy $delay
      foreach pin [$delayed getITerms] {
        $pin disconnect
        $pin connect $root
      }
      odb::dbNet_destroy $delayed
    }
    for {set k 0} {$k < $change} {incr k} {
      set delay [odb::dbInst_create $block $master ${prefix}_$count]
      set delayed [odb::dbNet_create $block ${prefix}_${count}_net]
      $delayed setSigType CLOCK
      foreach pin [$root getITerms] {
        if {![$pin isOutputSignal]} {
          $pin disconnect
          $pin connect $delayed
        }
      }
      [$delay findITerm A] connect $root
      [$delay findITerm Y] connect $delayed
      lassign [$tap getLocation] x y
      $delay setLocation [expr {$x + [[$tap getMaster] getWidth]}] $y
      $delay setPlacementStatus PLACED
      incr count
    }
    utl::info FLW 957 "clock balance: $name, $before delay buffers, now $count"
    incr taps
  }
  utl::info FLW 958 "clock balance: $taps branches changed, from $::env(PAE_CLOCK_BALANCE)"
}
if {[info exists ::env(PAE_CLOCK_BALANCE)] && $::env(PAE_CLOCK_BALANCE) ne ""} {
  pae_clock_balance
  detailed_placement
  global_connect
}
