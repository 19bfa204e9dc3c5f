set signoff [file normalize $::env(WIDTH_SIGNOFF)]
set out [file normalize $::env(WIDTH_OUT)]
set net_names $::env(WIDTH_NETS)
set rule_name $::env(WIDTH_RULE)
set label "wire_width_rc"

proc stop {text} {
  puts "$::label: cannot run, $text"
  exit 2
}

# sign-off's extraction inputs
set script $signoff/parasitics/SS.tcl
if {![file isfile $script]} {
  stop "$script is missing"
}
set stream [open $script]
set text [read $stream]
close $stream
foreach {key pattern} {
  odb {set ::so::odb "([^"]*)"}
  rules {set ::so::rules "([^"]*)"}
  cuts {set ::so::cuts \[list ([^\]]*)\]}
} {
  if {![regexp $pattern $text -> value]} {
    stop "$script sets no ::so::$key"
  }
  set input($key) $value
}

read_db $input(odb)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach {layer ohms} $input(cuts) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    stop "no routed net $name"
  }
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne $rule_name} {
    stop "net $name does not use $rule_name"
  }
}
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
  stop "no non-default rule $rule_name"
}

# The nets keep their routed paths and only the rule's M6 and M7 width
# changes between extractions, so any change in R or C comes from the width.
file mkdir $out
foreach multiple {1 2 3 5} {
  foreach layer {M6 M7} {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer_rule eq "NULL"} {
      stop "$rule_name has no $layer width"
    }
    $layer_rule setWidth [expr {$multiple * [[$tech findLayer $layer] getWidth]}]
  }
  extract_parasitics -ext_model_file $input(rules)
  write_spef -nets $net_names $out/width_$multiple.spef
  puts "$label: ${multiple}x width extracted to $out/width_$multiple.spef"
}
