# Scan stitching by clock branch and location, after global placement.
#
# The scan flops (SDFH, from the swap after the floorplan) of each clock
# domain are grouped by the clock gate that clocks them, the free flops in a
# group of their own. Each group is ordered along a serpentine of horizontal
# stripes, the groups follow each other by the serpentine position of their
# centre, and the sequence is cut into contiguous chains of equal length. A
# shift path between two branches of the tree sees their skew as hold time,
# and chains that hopped between branches at every few flops took about 4,000
# hold buffers in the partition (run 21); grouped, a chain crosses a branch
# only where one group ends.
# Each chain runs from its scan_in port to its scan_out port: the first
# flop's SI takes the input (behind its port buffer), each next SI takes the
# QN of the flop before it, and the last QN drives the output in place of the
# constant that the RTL holds there. SDFH has only QN, so a chain inverts once
# per flop.
#
# PAE_SCAN_CHAINS lists, for each domain, the clock port, the number of
# chains and the index of its first scan port, e.g. "core_clk 8 0". The order
# is written to PAE_SCAN_REPORT, one line per flop: chain, position, name.
# A domain without flops, a flop whose clock reaches no port, a missing scan
# port and a scan output without the RTL's constant behind it are errors.

namespace eval pae_scan {
  variable stripe_um 10.0
}

# the clock port that a pin's net comes from, through buffers, inverters and
# clock gates
proc pae_scan::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the clock gate nearest above a pin, or "" for a free flop
proc pae_scan::gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# flops in serpentine order, grouped by clock gate
proc pae_scan::branches {flops} {
  variable stripe_um
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [gate [$inst findITerm CLK]] $inst
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stripe [expr {int($stripe_um * $dbu)}]
  set keyed {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set row [expr {($sy / [llength $members]) / $stripe}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $name $members]
  }
  set ordered {}
  foreach item [lsort -command pae_scan::compare $keyed] {
    lappend ordered {*}[serpentine [lindex $item 3]]
  }
  utl::info FLW 912 "scan stitch: [llength $flops] flops in [dict size $groups] clock branches"
  return $ordered
}

# the net that a scan input feeds, behind its port buffers
proc pae_scan::input_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port}_net]
    $bterm connect $net
  }
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set out [$inst findITerm Y]
    set next [$out getNet]
    if {$next eq "NULL"} {
      set next [odb::dbNet_create $block [$inst getName]_y]
      $out connect $next
    }
    set net $next
  }
  if {[llength [$net getITerms]] != 0} {
    error "scan stitch: $port already has loads"
  }
  return $net
}

# the input pin that holds a scan output at the RTL's constant: the port
# itself or the input of its port buffer, whose driver is a tie cell
proc pae_scan::output_pin {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set sink $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      error "scan stitch: $port has no driver"
    }
    set driver "NULL"
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: $port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return $sink
    }
    if {![string match BUF* $master]} {
      error "scan stitch: $port is driven by $master, not by the RTL's constant"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  error "scan stitch: $port: too many buffers"
}

proc pae_scan::serpentine {flops} {
  variable stripe_um
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stripe [expr {int($stripe_um * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    # odd stripes run west, even ones east
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -command pae_scan::compare $keyed] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc pae_scan::compare {a b} {
  foreach i {0 1} {
    set d [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$d != 0} {
      return [expr {$d < 0 ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

proc pae_scan::stitch {spec report} {
  set block [ord::get_db_block]

  # scan flops by clock port
  set domains [dict create]
  set stray {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      lappend stray [$inst getName]
      continue
    }
    dict lappend domains $port $inst
  }
  if {[llength $stray] > 0} {
    error "scan stitch: [llength $stray] scan flops reach no clock port, e.g. [lindex $stray 0]"
  }
  set named {}
  foreach {clock count first} $spec {
    lappend named $clock
  }
  foreach clock [dict keys $domains] {
    if {[lsearch -exact $named $clock] < 0} {
      error "scan stitch: scan flops on $clock, which has no chains"
    }
  }

  set out [open $report w]
  puts $out "# chain position flop (generated by flow/tcl/scan_stitch.tcl)"
  foreach {clock count first} $spec {
    if {![dict exists $domains $clock]} {
      error "scan stitch: no scan flops on $clock"
    }
    set flops [branches [dict get $domains $clock]]
    set total [llength $flops]
    if {$total < $count} {
      error "scan stitch: $total flops on $clock for $count chains"
    }
    for {set c 0} {$c < $count} {incr c} {
      set index [expr {$first + $c}]
      set from [expr {($total * $c) / $count}]
      set to [expr {($total * ($c + 1)) / $count - 1}]
      set chain [lrange $flops $from $to]

      set previous [input_net $block "scan_in\[$index\]"]
      set position 0
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_qn]
          $qn connect $previous
        }
        puts $out "$index $position [$inst getName]"
        incr position
      }
      set sink [output_pin $block "scan_out\[$index\]"]
      $sink disconnect
      $sink connect $previous
      utl::info FLW 911 "scan chain $index on $clock: $position flops"
    }
  }
  close $out
}

pae_scan::stitch $::env(PAE_SCAN_CHAINS) $::env(PAE_SCAN_REPORT)

# port buffers on the new chain ends
source [file join [file dirname [info script]] scan_ports.tcl]
pae_scan_ports::repair [ord::get_db_block]
