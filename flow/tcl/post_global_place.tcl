# The keep-outs beside the SRAM pins only hold global placement off. They are
# removed here, since the legalizer treats a partial blockage as a full one,
# and the hold buffers added after the tree must land in those bands.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 902 "$removed keep-out blockages removed after global placement"

# port buffers from this step come without supply connections
global_connect

# scan chains by location
file mkdir [file dirname $::env(PAE_SCAN_REPORT)]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
