source [file join [file dirname [info script]] corners.tcl]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_parasitics $::env(HANDOFF_SPEF)

set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp -line {^\s*(source|.*(at_mean_arrival|mean_clock_arrival|clock_arrival::))} $sdc_text line]} {
  error "$::env(HANDOFF_SDC) still calls the helper: $line"
}
read_sdc $::env(HANDOFF_SDC)

# A driver without parasitics must drive nothing, or the slack below is not
# that of the extracted layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set floating 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set net [lsearch -all -inline -not -exact $net NULL]
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} { error "$name drives [llength $loads] pins without parasitics" }
  }
  incr floating
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $floating} {
  error "parasitic annotation not read: $annotation"
}
puts "sdc_check: $floating drivers without parasitics, none of them loaded"

# worst slack against the project SDC's in its own session
set figures [open $::env(HANDOFF_FIGURES)]
set compared 0
set differ 0
while {[gets $figures line] >= 0} {
  lassign $line corner side original
  set written [sta::worst_slack -$side -corner $corner]
  set verdict same
  if {abs($written - $original) > 0.01} {
    set verdict DIFFERENT
    incr differ
  }
  puts [format "sdc_check: %s %-4s %s: project SDC %.3f ps, written SDC %.3f ps, %s" \
    [file tail $::env(HANDOFF_SDC)] $corner [expr {$side eq "max" ? "setup" : "hold"}] $original $written $verdict]
  incr compared
}
close $figures
if {$compared == 0} { error "$::env(HANDOFF_FIGURES) holds no slack" }
if {$differ} {
  puts "sdc_check: FAIL"
  exit 1
}
puts "sdc_check: PASS"
