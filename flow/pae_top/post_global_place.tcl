# channel keep-outs
set block [ord::get_db_block]
foreach box $::pae_keepouts {
  odb::dbBlockage_create $block {*}$box
}

# The spine registers, held at the spine's centre through global placement,
# are freed for legalization.
set freed 0
foreach inst [$block getInsts] {
  if {[regexp {^u_distribute/(port_rst_n|cfg_)} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {$freed != [llength $::pae_spine_registers]} {
  utl::error FLW 955 "spine registers: $freed freed, [llength $::pae_spine_registers] held"
}

# The fence goes, since the legalizer would push every repair and tree
# buffer out of it. The cells keep their places.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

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
