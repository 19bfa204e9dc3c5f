# A placed partition with its message buffer turned so that its pins face the
# core edge. The floorplan check must reject it.
read_db $::env(ODB)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    incr turned
  }
}
if {$turned != 1} {
  error "expected one message buffer, found $turned"
}
write_db $::env(OUT)
