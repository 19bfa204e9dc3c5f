# A study of the top's supply grid, not a check: the static drop of VDD on
# the floorplan's grid with the partitions' power alone, fed at the pads'
# sources, for one choice of M7 straps (PAE_M7_PITCH, PAE_M7_WIDTH, read by
# pdn.tcl). The partitions draw nearly all of the top's power (400 of
# 411 mW in run 22), so the drop at their centres comes from the top's grid
# above them. Sign-off's ir check judges the routed top; this only compares
# grids ahead of a run (runs/pae_top_route_7.rst).
#
# STUDY_ODB       the top after tap cells, before its grid
# STUDY_SOURCES   file of "x y" points on M9, in um, a line each
# STUDY_MW        each partition's power, mW
# STUDY_OUT       the drop in percent of 0.7 V is written here
read_db $::env(STUDY_ODB)
source $::env(PDN_TCL)
pdngen
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the kit's resistances, ohms a square and ohms a cut
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
read_liberty $::env(PORT_VIEWS)/pae_port_slow.lib
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_port"} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(STUDY_MW) / 1000.0}]
    incr partitions
  }
}
if {$partitions != 8} {
  error "grid study: $partitions partitions, 8 expected"
}

# The solver feeds a net at its pins: the grid's own pins become wires, and
# the sources the only pin.
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net study_source]
}
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
set half [expr {int(0.8 * $dbu)}]
set points 0
foreach line [split [read [open $::env(STUDY_SOURCES)]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $line -> x y]} {
    error "grid study: cannot read the source '$line'"
  }
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr points
}
if {$points == 0} {
  error "grid study: no source in $::env(STUDY_SOURCES)"
}
$pin setPlacementStatus FIRM
set voltages $::env(STUDY_OUT).voltage.csv
analyze_power_grid -net VDD -voltage_file $voltages

set lowest 1.0
foreach line [lrange [split [read [open $voltages]] "\n"] 1 end] {
  set fields [split $line ,]
  if {[llength $fields] == 6} {
    set lowest [expr {min($lowest, [lindex $fields 5])}]
  }
}
if {$lowest >= 1.0} {
  error "grid study: no voltage in $voltages"
}
set out [open $::env(STUDY_OUT) w]
puts $out [format "M7 pitch %s um, width %s um: worst VDD %.4f V, drop %.3f%%, %d source points" \
  $::env(PAE_M7_PITCH) $::env(PAE_M7_WIDTH) $lowest [expr {(0.7 - $lowest) / 0.7 * 100}] $points]
close $out
