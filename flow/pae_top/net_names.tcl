# A net that shares its name with an instance makes the written netlist
# unreadable to Yosys and Verilator. The trunk and its taps are built that
# way, so the final database gets the nets renamed here, and its netlist is
# written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 953 "$renamed nets renamed apart from their instances"
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
