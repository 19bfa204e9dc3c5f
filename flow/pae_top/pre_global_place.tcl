# The placer counts every blockage of the die into each fence's own area, so
# a fence's density target falls below zero (GPL-0302). The channels have no
# rows, which holds the placer off them as well, so the keep-outs go here and
# come back after global placement.
set block [ord::get_db_block]
set ::pae_keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::pae_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
