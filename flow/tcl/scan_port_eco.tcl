# Routed partitions stitched before the stitcher removed them carry the tie
# cells that held scan_out, on nets that keep a scan port's name, and a
# netlist written from them drives those ports twice. This stage removes the
# ties and fills their sites, and passes a database without them unchanged.
# Scan ports that such a database left without a port buffer stay without
# one, because adding them would need another detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] scan_ports.tcl]
set block [ord::get_db_block]

set removed [pae_scan_ports::remove_orphan_ties $block]
utl::info FLW 913 "$removed tie cells without loads removed"
if {$removed > 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
