# A partition without its two hash cores, which puts it far below the
# utilization band. The utilization script must reject it.
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match {g_core*} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed < 1000} {
  error "expected the hash cores' cells, found $removed"
}
write_db $::env(OUT)
