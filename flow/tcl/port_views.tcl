source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_VIEW_ODB)
read_spef $::env(PORT_VIEW_SPEF)

# Views are written without the driving cells, which write_timing_model would
# count into every arc, and with the built tree in every clock arc.
set ::env(PAE_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(PORT_VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(PORT_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pae_port_$corner -cell_name pae_port $::env(PORT_VIEWS)/pae_port_$corner.lib

# write_timing_model times the view's checks without the SDC's derates
# (specification, Partition port budgets), so
# each input's setup and hold constraint is taken again from the derated timer
# and written over the model's value. Paths to the outputs are left out, and
# the clock uncertainty is taken off, which the top adds on its own side.
set_false_path -to [all_outputs]
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks core_clk] period]
set derated {}
proc pae_timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![sta::is_clock_src [sta::find_pin [get_full_name $port]]]} {
    lappend data_inputs $port
  }
}

# The view's input constraints are scalars, so they hold for one slew at the
# pin. A slower edge delays the partition's port buffer and costs setup that
# the top cannot see (runs/flat_timing_3.rst: 18.5 ps at txo_ready between a
# sharp edge and 73.5 ps). With PAE_VIEW_INPUT_SLEW (ps) set, setup is timed
# with that slew at every input and the view gives each input that slew as
# its max_transition, which the top's repair and sign-off then hold it to;
# hold is timed with a sharp edge, the early case. Unset, both are timed with
# a sharp edge and the view carries no limit.
set input_slew ""
if {[info exists ::env(PAE_VIEW_INPUT_SLEW)] && $::env(PAE_VIEW_INPUT_SLEW) ne ""} {
  set input_slew $::env(PAE_VIEW_INPUT_SLEW)
  if {![string is double -strict $input_slew] || $input_slew <= 0} {
    error "port views: PAE_VIEW_INPUT_SLEW is $input_slew, not a slew in ps"
  }
  set_input_transition $input_slew $data_inputs
}
foreach port $data_inputs {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    if {[pae_timed $slack]} {
      dict set derated $name setup_rising $edge [expr {$period - $slack - [get_property $pin arrival_max_$edge]}]
    }
  }
}
if {$input_slew ne ""} {
  set_input_transition 0 $data_inputs
}
foreach port $data_inputs {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    set slack [get_property $pin slack_min_$edge]
    if {[pae_timed $slack]} {
      dict set derated $name hold_rising $edge [expr {[get_property $pin arrival_min_$edge] - $slack}]
    }
  }
}
set data_names {}
foreach port $data_inputs {
  dict set data_names [get_full_name $port] 1
}

set view $::env(PORT_VIEWS)/pae_port_$corner.lib
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set pin ""
set type ""
set edge ""
set raised 0
set output {}
set limited 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {$input_slew ne "" && [regexp {^(\s*)direction : input;$} $line -> indent]
            && [dict exists $data_names $pin]} {
    lappend output $line
    set line [format "%smax_transition : %.5f;" $indent $input_slew]
    incr limited
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.eE]+)("\);)$} $line -> head value tail] && $edge ne ""
            && [dict exists $derated $pin $type $edge]} {
    set timed [dict get $derated $pin $type $edge]
    if {$timed > $value} {
      set line [format "%s%.5f%s" $head $timed $tail]
      incr raised
    }
    set edge ""
  }
  lappend output $line
}
set stream [open $view w]
puts -nonewline $stream [join $output \n]
close $stream
puts "port views: $raised input constraints raised to the derated timing"
if {$input_slew ne ""} {
  puts "port views: setup timed at an input slew of $input_slew ps, max_transition on $limited input pins of [llength $data_inputs]"
  if {$limited != [llength $data_inputs]} {
    error "port views: [llength $data_inputs] data inputs but $limited pins given max_transition in $view"
  }
}
if {$raised == 0} {
  error "port views: no input constraint of $view was raised to the derated timing; the view was not read as expected"
}


if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEWS)/pae_port.lef
}
