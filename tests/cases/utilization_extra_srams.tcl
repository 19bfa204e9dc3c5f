# A partition that holds each of its SRAMs twice, which puts it far above the
# utilization target. The utilization script must reject it.
read_db $::env(ODB)
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy"]
    $copy setOrigin {*}[$inst getOrigin]
    $copy setPlacementStatus PLACED
    incr added
  }
}
if {$added != 5} {
  error "expected five SRAMs, found $added"
}
write_db $::env(OUT)
