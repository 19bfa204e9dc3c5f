# Rows are cut out of the channel keep-outs, with their taps
# and end caps. Otherwise the fixed taps there fail the legalizer's row check,
# and rows without a reachable tap fail the tap rule.
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend keepouts [$blockage getBBox]
  }
}

# a new row edge gets a tap, as tapcell gives every row end
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
proc tap_at {block master name x y orient} {
  set tap [odb::dbInst_create $block $master $name]
  $tap setOrient $orient
  $tap setLocation $x $y
  $tap setPlacementStatus "FIRM"
}

set cut 0
foreach keepout $keepouts {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$keepout yMin] || [$box yMax] > [$keepout yMax] || [$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} {
      continue
    }
    lassign [$row getOrigin] x y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    incr cut
    set left [expr {max(0, ([$keepout xMin] - $x) / $step)}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
      tap_at $block $tap_master TAP_${name}_west [expr {$x + $left * $step - [$tap_master getWidth]}] $y $orient
    }
    set first [expr {min($count, ([$keepout xMax] - $x + $step - 1) / $step)}]
    if {$first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $first * $step}] $y $orient HORIZONTAL [expr {$count - $first}] $step
      tap_at $block $tap_master TAP_${name}_east [expr {$x + $first * $step}] $y $orient
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set cell [$inst getBBox]
  foreach keepout $keepouts {
    if {[$cell xMax] > [$keepout xMin] && [$cell xMin] < [$keepout xMax] && [$cell yMax] > [$keepout yMin] && [$cell yMin] < [$keepout yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}

utl::info FLW 903 "$removed taps and end caps removed, $cut rows cut at the keep-outs"
