# The partition's setup slack on one input as the slew at its pin grows:
# the partition alone, sign-off's netlist and SS extraction, the functional
# SDC as the timing views read it (no driving cell), and
# set_input_transition on the port. It prints one line a slew and the path
# at the last. It shows what the views' scalar input constraints leave out
# (runs/flat_timing_3.rst).
#   VIEW_SLEW_PORT     input port, e.g. txo_ready
#   VIEW_SLEW_PIN      endpoint pin inside the partition
#   VIEW_SLEW_SIGNOFF  the partition's sign-off folder (layout, parasitics)
#   VIEW_SLEW_ROOT     the repository
#   PLATFORM_DIR       the kit's platform folder
set platform $::env(PLATFORM_DIR)
set so $::env(VIEW_SLEW_SIGNOFF)
set port $::env(VIEW_SLEW_PORT)
set ep $::env(VIEW_SLEW_PIN)
foreach file [list $so/layout/final.v $so/parasitics/SS.spef] {
  if {![file isfile $file]} {
    puts "view_input_slew: cannot run, $file is missing"
    exit 2
  }
}
foreach flavour {RVT LVT SLVT} {
  foreach part {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $so/layout/final.v
link_design pae_port
# sign-off's SPEF keeps '|' as divider; the netlist is read with '/'
set stream [open $so/parasitics/SS.spef]
set text [read $stream]
close $stream
regsub -line {^\*DIVIDER\s+\S\s*$} $text {*DIVIDER /} text
set copy [file join [pwd] view_input_slew.spef]
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
read_spef $copy
file delete $copy
set ::env(PAE_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SLEW_ROOT)/flow/pae_port/func.sdc
set_propagated_clock [all_clocks]
if {[llength [get_pins -quiet $ep]] != 1 || [llength [get_ports -quiet $port]] != 1} {
  puts "view_input_slew: cannot run, $port or $ep not found"
  exit 2
}
foreach slew {0 20 40 73.5} {
  set_input_transition $slew [get_ports $port]
  set slack [get_property [get_pins $ep] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "view_input_slew: cannot run, $ep is not timed"
    exit 2
  }
  puts [format "view_input_slew: input slew %5.1f ps: %s setup slack %.1f ps at %s" $slew $port $slack $ep]
}
report_checks -from [get_ports $port] -to [get_pins $ep] -fields {slew cap} -digits 1
