set signoff [file normalize $::env(STAGES_SIGNOFF)]
set mode $::env(STAGES_MODE)
set corner $::env(STAGES_CORNER)
set out [file normalize $::env(STAGES_OUT)]
set label "clock_stages: [file tail $signoff] $mode $corner"

proc stop {text} {
  puts "$::label: cannot run, $text"
  exit 2
}

# sign-off's inputs for this mode and corner
set script $signoff/timing/$mode/$corner/sta.tcl
if {![file isfile $script]} {
  stop "$script is missing"
}
set stream [open $script]
set text [read $stream]
close $stream
foreach {key pattern} {
  libs {set ::so::libs \[list ([^\]]*)\]}
  odb {set ::so::odb "([^"]*)"}
  spef {set ::so::spef "([^"]*)"}
  sdc {set ::so::sdc \[list ([^\]]*)\]}
  vars {set ::so::vars \[list ([^\]]*)\]}
  root {set ::so::root "([^"]*)"}
} {
  if {![regexp $pattern $text -> value]} {
    stop "$script sets no ::so::$key"
  }
  set input($key) $value
}
foreach path [concat $input(libs) $input(sdc) [list $input(odb) $input(spef)]] {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}

# liberty, layout and parasitics
suppress_message STA 1212
foreach lib $input(libs) {
  read_liberty $lib
}
read_db $input(odb)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {path} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef $path
  sta::set_path_divider /
}
read_parasitics $input(spef)

# constraints
# The arrivals that the SDC asks for are only right once the tree is counted,
# so the parasitics are read again after it, as sign-off does.
foreach {name value} $input(vars) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $input(root)
foreach path $input(sdc) {
  source $path
}
cd $here
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# A partition timed alone sees the SDC's port driver. With STAGES_ABOVE, the
# top's stage table, its clock pin is driven instead by the trunk buffer that
# reaches a partition pin last, at that buffer's input slew.
set pin_arrival ""
if {[info exists ::env(STAGES_ABOVE)] && $::env(STAGES_ABOVE) ne ""} {
  set stream [open $::env(STAGES_ABOVE)]
  set last [dict create]
  foreach line [lrange [split [read $stream] \n] 1 end] {
    set fields [split $line \t]
    if {![string match u_port* [lindex $fields 0]]} continue
    if {[lindex $fields 1] eq "cell"} {
      dict set last [lindex $fields 0] cell [lindex $fields 3]_ASAP7_75t_[dict get {SLVT SL LVT L RVT R} [lindex $fields 4]]
      dict set last [lindex $fields 0] slew [lindex $fields 5]
    }
    dict set last [lindex $fields 0] arrival [lindex $fields 7]
  }
  close $stream
  if {![dict size $last]} {
    stop "$::env(STAGES_ABOVE) holds no partition clock pin"
  }
  dict for {partition entry} $last {
    if {$pin_arrival eq "" || [dict get $entry arrival] > $pin_arrival} {
      set pin_arrival [dict get $entry arrival]
      set driver_cell [dict get $entry cell]
      set driver_slew [dict get $entry slew]
    }
  }
  set_driving_cell -lib_cell $driver_cell -pin Y -input_transition_rise $driver_slew \
    -input_transition_fall $driver_slew [get_ports core_clk]
  puts "$label: core_clk port driven by $driver_cell at $driver_slew ps of input slew, pin reached at $pin_arrival ps"
}
read_parasitics $input(spef)
sta::worst_slack_cmd max

# latest rising core_clk path to a pin
proc late_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\mcore_clk \^ \(clock prop} [$path tag]]} continue
    if {$latest eq "" || [$path arrival] > [$latest arrival]} {
      set latest $path
    }
  }
  $paths finish
  return $latest
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc bare {name} {
  string map {\\ {}} $name
}

# clock pins by partition, SRAM or tap
set groups [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  set path [late_path $pin]
  if {$path eq ""} {
    incr unclocked
    continue
  }
  set instance [sta::sta_to_db_inst [$pin instance]]
  set master [$instance getMaster]
  set group registers
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set group [$instance getName]
  } elseif {[string match fakeram* [$master getName]]} {
    set group sram
  } else {
    foreach step [lreverse [$path pins]] {
      set name [get_full_name [$step instance]]
      if {[regexp {^(clock_tap_\w+|clock_gate_tap\d+)$} $name]} {
        set group $name
        break
      }
      set cell [$step instance]
      if {[$cell liberty_cell] ne "NULL" && [string match ICG* [[$cell liberty_cell] name]]} {
        set group gated
      }
    }
  }
  dict lappend groups $group [list [$path arrival] $pin $path]
}
if {[dict size $groups] == 0} {
  stop "no clock pin sees core_clk"
}
if {$unclocked} {
  puts "$label: $unclocked clock pins see no propagated core_clk"
}

# routed length by layer
proc wire_lengths {net} {
  set wire [[$::block findNet $net] getWire]
  if {$wire eq "NULL"} {
    stop "net $net has no routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set last ""
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $step}]
      }
      set last $point
    }
  }
  if {![dict size $lengths]} {
    stop "net $net has no wire segment"
  }
  return [lsort -stride 2 -index 0 $lengths]
}

# latest pin of each group
set chosen [dict create]
dict for {group members} $groups {
  set members [lsort -real -index 0 $members]
  dict set chosen $group [list [lindex $members end] [llength $members] [lindex $members 0 0]]
}

# nets on those paths
set nets [dict create]
dict for {group entry} $chosen {
  foreach step [[lindex $entry 0 2] pins] {
    set net [$step net]
    if {$net ne "NULL"} {
      dict set nets [bare [get_full_name $net]] {}
    }
  }
}

# driver, resistors and total capacitance from the SPEF
set stream [open $input(spef)]
set names [dict create]
set current ""
set section ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index [bare $name]
    continue
  }
  if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [bare $key]}]
    set current [expr {[dict exists $nets $name] ? $name : ""}]
    if {$current ne ""} {
      dict set nets $current [dict create total $total driver "" res {}]
    }
    set section ""
    continue
  }
  if {$current eq ""} continue
  if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    if {$section eq "END"} {
      set current ""
    }
    continue
  }
  if {$section eq "CONN" && [regexp {^\*I (\S+) O} $line -> node]} {
    dict set nets $current driver $node
  } elseif {$section eq "CONN" && [regexp {^\*P (\S+) I} $line -> node] && [dict get $nets $current driver] eq ""} {
    dict set nets $current driver $node
  } elseif {$section eq "RES" && [llength $line] == 4} {
    dict set nets $current res [concat [dict get $nets $current res] [lrange $line 1 3]]
  }
}
close $stream

proc spef_name {node} {
  if {[regexp {^(\*\d+)(:.*)?$} $node -> key rest] && [dict exists $::names $key]} {
    return [dict get $::names $key]$rest
  }
  return [bare $node]
}

# driver to load resistance
proc path_resistance {net load} {
  if {![dict exists $::nets $net] || [dict get $::nets $net] eq ""} {
    stop "net $net is not in $::input(spef)"
  }
  set record [dict get $::nets $net]
  set next [dict create]
  foreach {a b ohms} [dict get $record res] {
    set a [spef_name $a]
    set b [spef_name $b]
    dict lappend next $a [list $b $ohms]
    dict lappend next $b [list $a $ohms]
  }
  set start [spef_name [dict get $record driver]]
  set reached [dict create $start 0.0]
  set front [list $start]
  while {[llength $front]} {
    set later {}
    foreach node $front {
      if {![dict exists $next $node]} continue
      foreach edge [dict get $next $node] {
        lassign $edge other ohms
        if {[dict exists $reached $other]} continue
        dict set reached $other [expr {[dict get $reached $node] + $ohms}]
        lappend later $other
      }
    }
    set front $later
  }
  # SPEF joins an instance and its pin with ':'
  set load [regsub {/([^/]+)$} [bare $load] {:\1}]
  if {![dict exists $reached $load]} {
    stop "no resistor path from [dict get $record driver] to $load on net $net"
  }
  return [list [dict get $reached $load] [expr {[dict get $record total] * 1e3}]]
}

# stage tables
file mkdir [file dirname $out]
set table [open $out w]
puts $table [join {group stage name cell vt slew_in_ps delay_ps arrival_ps length_um layers r_ohm c_ff fanout} \t]
proc row {args} {
  puts $::table [join $args \t]
}

proc threshold {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  return -
}

dict for {group entry} $chosen {
  lassign $entry latest count earliest
  lassign $latest arrival pin path
  set pins [lreverse [$path pins]]
  set previous ""
  foreach step $pins {
    set step_path [late_path $step]
    set here [$step_path arrival]
    set vertex [lindex [$step vertices] 0]
    set slew [ps [$vertex slew rise max]]
    set name [get_full_name $step]
    if {$previous eq ""} {
      row $group source $name - - $slew - [ps $here] - - - - -
    } elseif {[sta::pin_direction $step] eq "output"} {
      set master [[sta::sta_to_db_inst [$step instance]] getMaster]
      set cell [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
      row $group cell [get_full_name [$step instance]] $cell [threshold [$master getName]] \
        [lindex $previous 1] [ps [expr {$here - [lindex $previous 0]}]] [ps $here] - - - - -
    } else {
      set net [bare [get_full_name [$step net]]]
      set length 0.0
      set layers {}
      foreach {layer microns} [wire_lengths $net] {
        set length [expr {$length + $microns}]
        if {$microns >= 1.0} {
          lappend layers "$layer [format %.0f $microns]"
        }
      }
      lassign [path_resistance $net $name] ohms farads
      set fanout [expr {[llength [get_pins -of_objects [get_nets [get_full_name [$step net]]] -filter "direction == input"]]}]
      row $group wire $net - - - [ps [expr {$here - [lindex $previous 0]}]] [ps $here] \
        [format %.1f $length] [join $layers {, }] [format %.0f $ohms] [format %.1f $farads] $fanout
    }
    set previous [list $here $slew]
  }
  puts [format "%s: %-22s %5d clock pins, core_clk arrival %.1f to %.1f ps, latest %s" \
    $label $group $count [expr {$earliest * 1e12}] [expr {$arrival * 1e12}] [get_full_name $pin]]
  if {$pin_arrival ne ""} {
    puts [format "%s: %-22s with the top's latest pin, %.1f to %.1f ps" \
      $label $group [expr {$pin_arrival + $earliest * 1e12}] [expr {$pin_arrival + $arrival * 1e12}]]
  }
}
close $table
puts "$label: stage table in $out"
