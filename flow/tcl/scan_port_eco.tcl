# Routed partitions of run 8 and before carry scan ports without buffers and
# tie cells on nets that keep a scan port's name. This stage adds the buffers
# and removes the ties on the routed database, and passes a database that
# needs neither through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] scan_ports.tcl]
set block [ord::get_db_block]

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set changed [pae_scan_ports::repair $block]

if {[llength $changed] > 0} {
  # only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
