# Buffer ECO on the routed top, for the slew limit and for hold. The repair
# at global routing works from estimated wires; detailed routing and the
# extraction then add to them, and run 20 ended with 11 pins over the slew
# limit at SS (long nets between repair buffers, and three scan output ports)
# and 8 endpoints below zero hold at FF, which the threshold-voltage swaps of
# drv_eco.tcl could not mend: the drivers were already the strongest of
# their family, and the hold paths needed more delay than a slower twin
# gives.
#
# The stage runs in two sessions on the routed and filled database
# (5_3_fillcell.odb), since an extraction reorders the database's wires and
# a database written after it is not to be trusted (hold_eco.tcl):
#
# - PAE_ECO_STEP = extract: the routed wires are extracted with the final
#   report's rules and written as SPEF;
# - PAE_ECO_STEP = apply: a fresh session reads that SPEF for both corners
#   and the functional SDC as sign-off reads it, buffers every output port
#   over its slew limit at the port, repairs slew and capacitance
#   (repair_design, PAE_ECO_SLEW_MARGIN and PAE_ECO_CAP_MARGIN in percent)
#   and then hold (repair_timing -hold, PAE_ECO_HOLD_MARGIN in ps), without
#   removing buffers or swapping pins. Only the new and resized cells are
#   legalized, the wires of every net that touches such a cell are removed,
#   and those nets are routed again, globally and then in detail, before the
#   fill goes back in. The database is written as 5_route.odb.
#
# The nets that share their name with an instance (the top's trunk and taps)
# are named apart in both sessions, as drv_eco.tcl and the final database do,
# so that the SPEF names every net of the session that reads it.
source $::env(SCRIPTS_DIR)/load.tcl
set none $::env(RESULTS_DIR)/5_4_eco_none.sdc
close [open $none w]
load_design 5_3_fillcell.odb [file tail $none]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

if {$::env(PAE_ECO_STEP) eq "extract"} {
  source [file join [file dirname [info script]] .. tcl via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
if {$::env(PAE_ECO_STEP) ne "apply"} {
  error "route ECO: PAE_ECO_STEP is '$::env(PAE_ECO_STEP)', neither extract nor apply"
}

foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
foreach name {PAE_FLOW_SDC PAE_SCAN_FREE} {
  if {[info exists ::env($name)]} {
    unset ::env($name)
  }
}
set ::clock_tree_built 1
read_sdc $::env(PAE_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc pae_eco_state {label} {
  utl::info FLW 970 [format "route ECO, %s: %d slew and %d capacitance violations, worst setup %.2f ps, worst hold %.2f ps, %d hold endpoints below 0" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::worst_slack -max] [sta::worst_slack -min] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
}

# pins over the slew or capacitance limit, from OpenSTA's own report; a line
# of the report that is neither a header nor a violation stops the stage
proc pae_eco_violators {} {
  set file $::env(REPORTS_DIR)/5_4_eco_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  foreach line [split [read [open $file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "route ECO: cannot read the line '$line' of $file"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

pae_eco_state "as routed"
foreach pin [lrange [pae_eco_violators] 0 29] {
  utl::info FLW 971 "route ECO:   over a limit at $pin"
}

# every placed cell as it stands, to find what the repair adds or changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental
detailed_placement

# PAE_ECO_DESIGN = 0 leaves the slew and capacitance repair out, for a top
# whose only misses are hold
set design_repair [expr {![info exists ::env(PAE_ECO_DESIGN)] || $::env(PAE_ECO_DESIGN) ne "0"}]

# output ports over their limit get a buffer at the port, inside the core
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ports 0
foreach name [expr {$design_repair ? [pae_eco_violators] : {}}] {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    continue
  }
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell $::env(PAE_FANOUT_CELL) -load_pins [list [sta::find_pin $name]] \
    -location [list $x $y] -buffer_name "eco_port_end_$ports" -net_name "eco_port_end_${ports}_net"
  incr ports
}
utl::info FLW 972 "route ECO: $ports output ports got a buffer at the port"

if {$design_repair} {
  repair_design -slew_margin $::env(PAE_ECO_SLEW_MARGIN) -cap_margin $::env(PAE_ECO_CAP_MARGIN)
  pae_eco_state "after the design repair"
}
# the hold repair keeps PAE_ECO_SETUP_MARGIN ps of setup slack (0 if unset)
set setup_margin [expr {[info exists ::env(PAE_ECO_SETUP_MARGIN)] ? $::env(PAE_ECO_SETUP_MARGIN) : 0}]
repair_timing -hold -hold_margin $::env(PAE_ECO_HOLD_MARGIN) -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
pae_eco_state "after the hold repair"

# Only new and resized cells move: the others are locked while the new ones
# are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master x y status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net that touches a new or resized cell go, and those
# nets are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
set cut 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}
utl::info FLW 973 "route ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route again, $cut of them with wires removed"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
if {[info exists ::env(PAE_ECO_DRT_ARGS)]} {
  lappend arguments {*}$::env(PAE_ECO_DRT_ARGS)
}
detailed_route {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "route ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
pae_eco_state "routed again, estimated for the new wires"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
