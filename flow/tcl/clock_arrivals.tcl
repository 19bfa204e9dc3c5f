source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

# Clock wires are estimated on M5, as in the flow's tree step.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

proc clock_master {inst} {
  return [[$inst getMaster] getName]
}

proc clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_figure {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {$value eq "" || ![string is double -strict $value]} {
    error "clock arrivals: no $property at $pin"
  }
  return $value
}

proc clock_stats {name values} {
  if {[llength $values] == 0} {
    error "clock arrivals: no $name pins"
  }
  set values [lsort -real $values]
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  utl::info FLW 981 [format "%s: %d pins, earliest %.1f, mean %.1f, latest %.1f, spread %.1f ps" \
    $name [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# register and SRAM clock pins
set free {}
set gated {}
set srams {}
set slews {}
set registers {}
foreach inst [$block getInsts] {
  set master [clock_master $inst]
  if {[string match fakeram* $master]} {
    if {[[$inst findITerm clk] getNet] eq "NULL"} {
      error "clock arrivals: [$inst getName]/clk is not connected"
    }
    lappend srams [clock_figure [$inst getName]/clk arrival_max_rise]
    continue
  }
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set pin [$inst getName]/CLK
  set arrival [clock_figure $pin arrival_max_rise]
  lappend slews [list [clock_figure $pin slew_max] $pin]
  lappend registers [list $arrival $pin]

  set net [[$inst findITerm CLK] getNet]
  set is_gated 0
  while {[set driver [clock_driver $net]] ne "NULL"} {
    if {[string match ICG* [clock_master $driver]]} {
      set is_gated 1
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$is_gated} {
    lappend gated $arrival
  } else {
    lappend free $arrival
  }
}
clock_stats "$corner all registers" [concat $free $gated]
clock_stats "$corner free registers" $free
clock_stats "$corner gated registers" $gated
clock_stats "$corner SRAMs" $srams

# clock slew at the register clock pins
set slews [lsort -real -index 0 $slews]
foreach limit {50 60} {
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  utl::info FLW 982 "$corner register clock pins over $limit ps of slew: $over"
}
utl::info FLW 983 [format "%s worst register clock slew %.1f ps at %s" $corner {*}[lindex $slews end]]

# the tree's cells, from the clock port down
set buffers 0
set gates 0
set loads 0
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [clock_master $inst]
    if {[string match ICG* $master]} {
      incr gates
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        incr loads
      } else {
        incr buffers
        lappend pending $out
      }
    }
  }
}
utl::info FLW 984 "clock tree: $buffers buffers, $gates clock gates, $loads dummy loads"

# stages to the earliest and latest register
set registers [lsort -real -index 0 $registers]
foreach entry [list [lindex $registers 0] [lindex $registers end]] {
  lassign $entry arrival pin
  set stages {}
  set inst [$block findInst [file dirname $pin]]
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set in [expr {[string match ICG* [clock_master $driver]] ? "CLK" : "A"}]
    set out [expr {[string match ICG* [clock_master $driver]] ? "GCLK" : "Y"}]
    set name [$driver getName]
    set stages [linsert $stages 0 [format "  %-48s %-22s in %6.1f slew %5.1f  out %6.1f slew %5.1f" \
      $name [clock_master $driver] [clock_figure $name/$in arrival_max_rise] [clock_figure $name/$in slew_max] \
      [clock_figure $name/$out arrival_max_rise] [clock_figure $name/$out slew_max]]]
    set net [[$driver findITerm $in] getNet]
  }
  utl::info FLW 985 [format "%s clock path to %s at %.1f ps" $corner $pin $arrival]
  foreach line $stages {
    puts $line
  }
}
