# channel keep-outs
set block [ord::get_db_block]
foreach box $::pae_keepouts {
  odb::dbBlockage_create $block {*}$box
}

# The fence goes, since the legalizer would push every repair and tree
# buffer out of it. The cells keep their places.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# buffers from timing-driven placement come without supply connections
global_connect

# scan chains by location
file mkdir [file dirname $::env(PAE_SCAN_REPORT)]
source [file join [file dirname [info script]] .. tcl scan_stitch.tcl]
global_connect
