# M4 may not be drawn an even number of minimum widths high (M4.W.3). Where
# the SRAM grid's via arrays land on the macros' 96 nm M4 rails, pdngen sizes
# their M4 enclosure to the rail, so the enclosure grows by half a minimum
# width above and below, to five widths. The macros have no drawn M4, so
# nothing else meets it.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set widened 0
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} { continue }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} { continue }
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height % $m4_width != 0 || ($height / $m4_width) % 2 != 0} { continue }
  $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $m4_width / 2}]
  $via setViaParams $params
  puts "post_pdn: [$via getName] M4 enclosure [expr {$height + $m4_width}] nm high"
  incr widened
}
puts "post_pdn: $widened via definitions widened"
