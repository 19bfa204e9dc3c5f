# Port buffers on the scan ports, and no tie cell left on a net without
# loads. The chains are stitched after the flow has buffered the ports, and
# the RTL's constant on scan_out stays behind on a net that still carries the
# port's name, which a written netlist would join to the port again.

namespace eval pae_scan_ports {
  variable input_master BUFx2_ASAP7_75t_L
  variable output_master BUFx4f_ASAP7_75t_L
}

proc pae_scan_ports::place_at_port {block inst bterm} {
  set core [$block getCoreArea]
  set port [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$port xMin] + [$port xMax]) / 2}]
  set y [expr {([$port yMin] + [$port yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pae_scan_ports::single_buffer {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} {
      lappend loads $it
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# returns the nets that changed
proc pae_scan_ports::buffer_input {block port} {
  variable input_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [single_buffer $net] ne ""} {
    return {}
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_master] ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach it [$net getITerms] {
    $it disconnect
    $it connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  place_at_port $block $buffer $bterm
  return [list $net $inner]
}

proc pae_scan_ports::buffer_output {block port} {
  variable output_master
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan ports: $port is not connected"
  }
  set driver ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set driver $it
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    return {}
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_master] ${name}_buffer]
  set outer [odb::dbNet_create $block ${name}_buffered]
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  place_at_port $block $buffer $bterm
  return [list $net $outer]
}

proc pae_scan_ports::remove_orphan_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    set nets {}
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$it getSigType] ne "SIGNAL"} {
        continue
      }
      lappend nets $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

proc pae_scan_ports::repair {block} {
  set changed {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match scan_in* $port]} {
      lappend changed {*}[buffer_input $block $port]
    } elseif {[string match scan_out* $port]} {
      lappend changed {*}[buffer_output $block $port]
    }
  }
  set removed [remove_orphan_ties $block]
  utl::info FLW 912 "scan ports: [expr {[llength $changed] / 2}] buffers added, $removed tie cells removed"
  return $changed
}
