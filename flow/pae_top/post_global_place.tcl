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

# The top's own scan inputs are unconnected in the RTL, so port buffering
# passed them by. Each gets its buffer here, beside its pin.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach index {64 65 66} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set inst [odb::dbInst_create $block $buffer scan_in_${index}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${index}_buffered]
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffered
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  set pin [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [expr {[$pin xMax] + 2 * $dbu}] [$pin yMin]
  $inst setPlacementStatus PLACED
}
global_connect
