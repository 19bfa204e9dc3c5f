# A partition with every LVT cell swapped to its SLVT twin, far above the
# share that the requirements allow. The SLVT script must reject it.
read_db $::env(ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped < 1000} {
  error "swapped only $swapped cells"
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUT)
