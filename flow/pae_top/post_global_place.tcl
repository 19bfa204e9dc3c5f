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

# Spine registers. The spine register's configuration and reset outputs
# reach every partition's inner edge, and the placer puts a register with one
# input and a net to eight partitions beside its input, since the net's box
# does not change while the register stays inside it. Run 25 had them at
# x = 37 to 71 um, 534 um of buffered wire from the configuration pins of
# u_port3 and u_port7, and the core reset reached u_port7 545 ps after the
# partition's reference clock against the 400 ps budgeted. They go to the
# centre of the partitions' configuration pins, whose farthest pin is then
# about 275 um away.
set pin_xs {}
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pae_port"} {
    set box [[$inst findITerm core_rst_n] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set centre_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_distribute/(port_rst_n|cfg_)} [$inst getName]]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 952 [format "spine registers: %d placed at (%.1f, %.1f) um" $moved \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Timing-driven placement starts by removing every buffer, which joins the
# loads that the floorplan's tie repair had split up again, and repair_design
# leaves constant nets alone. An inverter or buffer on a tie cell becomes a
# tie cell itself, and every tie cell then gets one load.
lassign $::env(PAE_TIE_CELLS) low_cell low_port high_cell high_port
set tie_masters [dict create \
  0 [list [[ord::get_db] findMaster $low_cell] $low_port] \
  1 [list [[ord::get_db] findMaster $high_cell] $high_port]]
proc pae_tie_value {inst} {
  foreach {value entry} $::tie_masters {
    if {[[$inst getMaster] getName] eq [[lindex $entry 0] getName]} {
      return $value
    }
  }
  return ""
}
set ::tie_masters $tie_masters
set folded 0
set found 1
while {$found} {
  set found 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[pae_tie_value $inst] ne ""} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set value [pae_tie_value $tie]
    set tie_net [[$tie findITerm [lindex [dict get $tie_masters $value] 1]] getNet]
    if {$tie_net eq "NULL"} {
      continue
    }
    foreach load [$tie_net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[$load isOutputSignal] || ![regexp {^(INV|BUF)} $master kind]} {
        continue
      }
      set out_net [[$inst findITerm Y] getNet]
      set out_value [expr {$kind eq "INV" ? 1 - $value : $value}]
      lassign [dict get $tie_masters $out_value] tie_master tie_port
      set new_tie [odb::dbInst_create $block $tie_master [$inst getName]_tie]
      lassign [$inst getLocation] x y
      $new_tie setLocation $x $y
      $new_tie setPlacementStatus PLACED
      odb::dbInst_destroy $inst
      [$new_tie findITerm $tie_port] connect $out_net
      incr folded
      set found 1
    }
  }
}
utl::info FLW 951 "constant nets: $folded inverters and buffers on tie cells became tie cells"

# buffers from timing-driven placement come without supply connections
global_connect
foreach {value entry} $tie_masters {
  lassign $entry tie_master tie_port
  set cell [$tie_master getName]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$tie_port
}
global_connect

# scan chains by location
file mkdir [file dirname $::env(PAE_SCAN_REPORT)]
source [file join [file dirname [info script]] .. tcl scan_stitch.tcl]
global_connect
