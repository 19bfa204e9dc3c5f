# A placed partition in which the fourth flop of chain 2 takes its scan input
# from the chain's first flop, so that two flops drop out of the chain. The
# floorplan check must reject it.
read_db $::env(ODB)
set block [ord::get_db_block]
set order {}
set report [open $::env(CHAINS)]
while {[gets $report line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  regexp {^(\d+) (\d+) (.*)$} $line -> chain position name
  if {$chain == 2 && $position < 4} {
    lappend order $name
  }
}
close $report
if {[llength $order] != 4} {
  error "chain 2 is shorter than four flops"
}
set first [$block findInst [lindex $order 0]]
set fourth [$block findInst [lindex $order 3]]
if {$first eq "NULL" || $fourth eq "NULL"} {
  error "chain 2 flops not found"
}
set si [$fourth findITerm SI]
$si disconnect
$si connect [[$first findITerm QN] getNet]
write_db $::env(OUT)
