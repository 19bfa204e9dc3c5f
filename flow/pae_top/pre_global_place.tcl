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

# Spine registers. The configuration and reset outputs of u_distribute reach
# every partition's inner edge, and the placer puts a register with one input
# and a net to eight partitions beside its input, since the net's box does not
# change while the register stays inside it: run 25 had them at x = 37 to
# 71 um, 534 um of buffered wire from the configuration pins of u_port3 and
# u_port7. They stand at the centre of the partitions' configuration pins
# (specification, Partition port budgets), whose farthest pin is then about
# 275 um away. They are held there through global placement, so that the
# placer builds their fanout cones around them; run 27 moved them only after
# global placement, its inverters and buffers stayed by the west strip, and
# the core reset ran out and back (-63.7 ps at SS). The hook after global
# placement frees them for legalization.
set pin_xs {}
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_port"} {
    set box [[$inst findITerm core_rst_n] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $pin_xs] != 8} {
  utl::error FLW 953 "spine registers: [llength $pin_xs] partitions found, 8 expected"
}
set centre_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set ::pae_spine_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_distribute/(port_rst_n|cfg_)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus FIRM
    lappend ::pae_spine_registers [$inst getName]
  }
}
if {![llength $::pae_spine_registers]} {
  utl::error FLW 954 "spine registers: none found in u_distribute"
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 952 [format "spine registers: %d held at (%.1f, %.1f) um" [llength $::pae_spine_registers] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
