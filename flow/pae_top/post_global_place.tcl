# The spine's partial blockage only holds global placement off. It goes here,
# since the legalizer treats it as a full one. The channel keep-outs stay.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# buffers from timing-driven placement come without supply connections
global_connect

# scan chains by location
file mkdir [file dirname $::env(PAE_SCAN_REPORT)]
source [file join [file dirname [info script]] .. tcl scan_stitch.tcl]
global_connect
