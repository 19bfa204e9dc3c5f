# A net that shares its name with an instance makes the written netlist
# unreadable to Yosys. Run 13 built its delay chains that way, so its final
# database gets the nets renamed here.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 951 "$renamed nets renamed apart from their instances"
write_db $::env(NAMES_ODB)
