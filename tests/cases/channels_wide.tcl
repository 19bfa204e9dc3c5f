# A top with its second partition column moved 5 um east, so that the plain
# channel west of it is 13 um wide. The channel script must reject it.
read_db $::env(ODB)
set block [ord::get_db_block]
set shift [expr {5 * [$block getDbUnitsPerMicron]}]
foreach name {u_port1 u_port5} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus LOCKED
}
write_db $::env(OUT)
