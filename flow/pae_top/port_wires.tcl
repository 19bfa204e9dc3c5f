# Long wires on the top's port paths, and repeaters on them.
#
# A port path is the chain of nets from a port through the buffers that
# stand on it: from an output port back through its driver while that is a
# buffer, and from an input port forward through its one load while that is
# a buffer. It ends at a partition, a register or any other cell. Every net
# of such a chain with one driver and one load is measured from the driver's
# pin to the load's pin (Manhattan).
#
# The port buffers of the west edge (post_global_route.tcl) stand at the
# ports, and the corner buffers (pre_resize.tcl) where the west strip meets
# the spine, so a port north or south of the spine was reached by one wire
# up to about 180 um long from one corner buffer. In run 38 the port buffer
# of scan_out[55], at (3.1, 349.9) um, was driven by a BUFx4f at (21.3,
# 187.9) um; the estimate at global routing read it inside the repair's
# margin, and sign-off read 382.5 ps of slew at its input at SS, 361.7 ps at
# TT and 350.1 ps at FF, against 320 ps. The routed ECO's threshold-voltage
# swap of the driver did not bring it within the limit.
#
# pae_port_long_nets lists the port-path nets longer than the distance
# given; pae_port_repeaters puts PAE_FANOUT_CELL repeaters evenly along each
# such net, so that no piece is longer than the distance. A net whose
# repeaters would stand over a partition or a memory, where no row lies, is
# left to the design repair, and a message names it.

proc pae_port_is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]
}

proc pae_port_term_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pae_port_inst_term {inst input} {
  foreach it [$inst getITerms] {
    if {$input ? [$it isInputSignal] : [$it isOutputSignal]} {
      return $it
    }
  }
  error "port wires: [$inst getName] has no signal [expr {$input ? {input} : {output}}]"
}

# the nets of every port path, each once
proc pae_port_path_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  # the clock ports' trees are the clock plan's, not repaired here
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$bterm getName] in $clocks} {
      continue
    }
    set direction [$bterm getIoType]
    for {set step 0} {$step < 32} {incr step} {
      dict set nets [$net getName] $net
      set next ""
      if {$direction eq "OUTPUT"} {
        foreach it [$net getITerms] {
          if {[$it isOutputSignal]} {
            set inst [$it getInst]
            if {![[$inst getMaster] isBlock] && [pae_port_is_buffer $inst]} {
              set next [[pae_port_inst_term $inst 1] getNet]
            }
          }
        }
      } elseif {$direction eq "INPUT"} {
        set loads {}
        foreach it [$net getITerms] {
          if {[$it isInputSignal]} {
            lappend loads $it
          }
        }
        if {[llength $loads] == 1} {
          set inst [[lindex $loads 0] getInst]
          if {![[$inst getMaster] isBlock] && [pae_port_is_buffer $inst]} {
            set next [[pae_port_inst_term $inst 0] getNet]
          }
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        break
      }
      set net $next
    }
  }
  return [dict values $nets]
}

# {net length-um driver-point load-point load-pin-name} of each one-load
# port-path net longer than $distance um, and {net length-um {} {} {}} of
# each longer one with more than one load
proc pae_port_long_nets {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [pae_port_path_nets] {
    set drivers {}
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        lappend drivers [list [pae_port_term_point $it] ""]
      } elseif {[$it isInputSignal]} {
        lappend loads [list [pae_port_term_point $it] "[[$it getInst] getName]/[[$it getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      set entry [list [pae_port_term_point $bterm] [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $entry
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $entry
      }
    }
    set touch 0
    foreach it [$net getITerms] {
      set touch [expr {$touch || [[$it getInst] isDoNotTouch]}]
    }
    if {$touch || [llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    lassign [lindex $drivers 0 0] dx dy
    set far 0
    foreach load $loads {
      lassign [lindex $load 0] lx ly
      set far [expr {max($far, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
    }
    if {$far <= $distance} {
      continue
    }
    if {[llength $loads] == 1} {
      lappend long [list $net $far [list $dx $dy] [lindex $loads 0 0] [lindex $loads 0 1]]
    } else {
      lappend long [list $net $far {} {} {}]
    }
  }
  return [lsort -real -decreasing -index 1 $long]
}

proc pae_port_repeaters {distance cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set count 0
  set mended 0
  set left 0
  foreach entry [pae_port_long_nets $distance] {
    lassign $entry net far from to name
    if {$name eq ""} {
      incr left
      utl::warn FLW 972 [format "port repeaters: %s, %.1f um, more than one load, left to the design repair" [$net getName] $far]
      continue
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set pieces [expr {int(ceil($far / $distance))}]
    set points {}
    set blocked 0
    for {set k 1} {$k < $pieces} {incr k} {
      set x [expr {min(max($x0 + ($x1 - $x0) * $k / double($pieces), [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
      set y [expr {min(max($y0 + ($y1 - $y0) * $k / double($pieces), [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
      foreach box $boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set blocked 1
        }
      }
      lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    if {$blocked} {
      incr left
      utl::warn FLW 972 [format "port repeaters: %s, %.1f um, a repeater would stand over a partition or memory, left to the design repair" [$net getName] $far]
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "port repeaters: no pin $name"
    }
    foreach {x y} $points {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name "port_repeat_$count" -net_name "port_repeat_${count}_net"
      incr count
    }
    incr mended
    utl::info FLW 971 [format "port repeaters: %s to %s, %.1f um, %d repeaters" [$net getName] $name $far [expr {$pieces - 1}]]
  }
  utl::info FLW 970 "port repeaters: $count repeaters on $mended port-path nets longer than $distance um, $left longer nets left"
}
