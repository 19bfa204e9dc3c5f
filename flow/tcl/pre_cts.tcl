# Clock wires are estimated on M5, where the tree is routed (19 ohm/um),
# not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The SRAMs' clock pins leave the clock net while the tree is built, so that
# the builder does not put them on a macro tree of their own; the hook after
# the tree taps them early.
set ::pae_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    error "pre-CTS: [$inst getName] has no clk pin"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre-CTS: [$inst getName]/clk is not connected"
  }
  lappend ::pae_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 921 "[llength $::pae_sram_clocks] SRAM clock pins held off the tree"

if {$::env(PAE_PORT_TREE) eq "designed"} {
  source [file join [file dirname [info script]] port_clock_tree.tcl]
}
