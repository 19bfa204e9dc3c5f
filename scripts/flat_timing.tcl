set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "flat_timing: $mode $corner"
set insertion_limit 595.0
set skew_limit 100.0

proc stop {text} {
  puts "$::label: cannot run, $text"
  exit 2
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
  return $path
}

set root [file normalize $::env(FLAT_ROOT)]
set port_out [file normalize $::env(FLAT_PORT)]
set top_out [file normalize $::env(FLAT_TOP)]
set work [file normalize $::env(FLAT_WORK)]
set platform $::env(PLATFORM_DIR)
set sdc [need $root/flow/pae_top/$mode.sdc]
set port_netlist [need $port_out/layout/final.v]
set top_netlist [need $top_out/layout/final.v]
set port_parasitics [need $port_out/parasitics/$corner.spef]
set top_parasitics [need $top_out/parasitics/$corner.spef]
file mkdir $work

# liberty
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. A run-time copy of
# each sequential library drops the condition on that arc.
set libs {}
foreach flavour {RVT LVT SLVT} {
  foreach part {AO INVBUF OA SIMPLE} {
    lappend libs [need [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_*.lib.gz] 0]]
  }
  set sequential [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  set stream [open $sequential]
  set text [read $stream]
  close $stream
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    stop "$sequential has no ICG arc to mend"
  }
  set copy $work/[file tail $sequential]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend libs $copy
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  lappend libs [need $platform/lib/NLDM/$macro.lib]
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

# netlists
read_verilog $port_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes pae_top]} {
  stop "the netlists do not link"
}
set copies [get_cells -filter "ref_name == pae_port" *]
if {[llength $copies] == 0} {
  stop "pae_top holds no pae_port"
}

# parasitics
# Sign-off writes the SPEF of a flat layout with a '|' divider, so that the
# slashes in its instance names stay part of the names. The netlists are read
# with '/', which finds those names only if the SPEF says '/' too, so a
# run-time copy puts it back.
proc parasitics {path name} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} $text -> divider]} {
    stop "$path has no *DIVIDER"
  }
  if {$divider eq "/"} {
    return $path
  }
  regsub -line {^\*DIVIDER\s+\S\s*$} $text {*DIVIDER /} text
  set copy $::work/$name.spef
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

suppress_msg 1648 1650
read_spef [parasitics $top_parasitics pae_top]
set port_spef [parasitics $port_parasitics pae_port]
foreach inst $copies {
  read_spef -path [get_full_name $inst] $port_spef
}
file delete $work/pae_top.spef $work/pae_port.spef

# A port or pin that drives nothing has no parasitics and needs none.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return [expr {$count > 1}]
}

report_parasitic_annotation -report_unannotated > $work/annotation.rpt
set stream [open $work/annotation.rpt]
set annotation [split [read $stream] \n]
close $stream
if {[llength [lsearch -all -regexp $annotation {^Found \d+ }]] != 2} {
  stop "report_parasitic_annotation gave no counts, see $work/annotation.rpt"
}
set missing {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[loaded $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] drivers such as [lindex $missing 0] have no parasitics, see $work/annotation.rpt"
}

# constraints
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# The block's port budgets count from the mean clock arrival at the top's own
# registers, as sign-off of the top counts them with each partition as its
# timing view. The partitions' clock inputs are cut while the SDC picks its
# reference pins, so that their registers stay out of that mean.
set partition_clocks {}
foreach inst $copies {
  set copy [get_full_name $inst]
  set pins [[[get_pins $copy/core_clk] net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical] && [string match $copy/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend partition_clocks $pin
    }
  }
  $pins finish
}
if {[llength $partition_clocks] < [llength $copies]} {
  stop "the partitions' core_clk inputs were not found"
}
set_disable_timing $partition_clocks
set here [pwd]
cd $root
source $sdc
cd $here
set top_mean [mean_clock_arrival core_clk]
unset_disable_timing $partition_clocks
set block_mean [mean_clock_arrival core_clk]
puts [format "%s: core_clk mean register arrival %.1f ps at the top's registers, %.1f ps over the block, port budgets count from the top's" \
  $label $top_mean $block_mean]
# The partitions' SDC doubles the derate on the SRAMs, whose Liberty is
# typical only. The top's SDC has no SRAM of its own, so it is added here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_propagated_clock [all_clocks]

# slack
set failed 0
foreach {side check} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e-3} {
    stop "no $check path is timed"
  }
  set slack [expr {$slack * 1e12}]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 > $work/$check.rpt
  set verdict [expr {$slack >= 0 ? "met" : "MISSED"}]
  puts [format "%s: worst %s slack %.1f ps, %s" $label $check $slack $verdict]
  if {$slack < 0} {
    set failed 1
  }
}

# partition boundary
# Worst slack of each class of partition pins over all copies, read at the
# pin's leaf loads across the boundary, for comparison with the top's timing
# on the partition's view.
proc boundary_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach inst $copies {
  set copy [get_full_name $inst]
  foreach hpin [get_pins $copy/*] {
    set direction [get_property $hpin direction]
    regsub {\[\d+\]$} [lindex [split [get_full_name $hpin] /] end] {} class
    set net [$hpin net]
    if {$class eq "core_clk" || $net eq "NULL"} continue
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical]} continue
      set inside [string match $copy/* [get_full_name $pin]]
      set load [expr {[$pin is_top_level_port] ? [get_property $pin direction] eq "output" : [get_property $pin direction] eq "input"}]
      if {$load && $inside == ($direction eq "input")} {
        lappend loads $pin
      }
    }
    $pins finish
    foreach {side check} {max setup min hold} {
      set slack [boundary_slack $loads $side]
      if {$slack eq ""} continue
      set key "$class $direction $check"
      if {![info exists class_slack($key)] || $slack < $class_slack($key)} {
        set class_slack($key) $slack
        set class_pin($key) [get_full_name $hpin]
      }
    }
  }
}
set stream [open $work/boundary.rpt w]
puts $stream [format "%-12s %-9s %-6s %10s  %s" class direction check "slack (ps)" "worst pin"]
foreach key [lsort -dictionary [array names class_slack]] {
  puts $stream [format "%-12s %-9s %-6s %10.1f  %s" {*}$key $class_slack($key) $class_pin($key)]
}
close $stream

# core_clk insertion delay and skew
# Each register's late arrival of the rising core_clk edge, derates included.
# SRAM clock pins are tapped early by design and are no registers here.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\mcore_clk \^ \(clock prop} [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

set registers 0
set unclocked {}
set latest ""
set earliest ""
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  if {[string match fakeram* [[[$pin instance] liberty_cell] name]]} continue
  set arrival [late_arrival $pin]
  set name [get_full_name $pin]
  if {$arrival eq ""} {
    lappend unclocked $name
    continue
  }
  incr registers
  set group [expr {[regexp {^(u_port\d+)/} $name -> copy] ? $copy : "pae_top"}]
  if {![info exists group_latest($group)]} {
    set group_latest($group) $arrival
    set group_earliest($group) $arrival
  }
  set group_latest($group) [expr {max($group_latest($group), $arrival)}]
  set group_earliest($group) [expr {min($group_earliest($group), $arrival)}]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
}
if {$registers == 0} {
  stop "no register is clocked by core_clk"
}
if {[llength $unclocked]} {
  puts "$label: [llength $unclocked] registers see no propagated core_clk, such as [lindex $unclocked 0]"
  set failed 1
}

foreach group [lsort -dictionary [array names group_latest]] {
  puts [format "%s: %-8s core_clk arrival %.1f to %.1f ps" $label $group $group_earliest($group) $group_latest($group)]
}
set verdict [expr {$latest <= $insertion_limit ? "met" : "MISSED"}]
puts [format "%s: core_clk insertion delay %.1f ps at %s over %d registers, at most %.0f, %s" \
  $label $latest $latest_pin $registers $insertion_limit $verdict]
if {$latest > $insertion_limit} {
  set failed 1
}
set skew [expr {$latest - $earliest}]
set verdict [expr {$skew <= $skew_limit ? "met" : "MISSED"}]
puts [format "%s: core_clk skew %.1f ps, earliest at %s, at most %.0f, %s" \
  $label $skew $earliest_pin $skew_limit $verdict]
if {$skew > $skew_limit} {
  set failed 1
}

if {$failed} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
