source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_VIEW_ODB)
read_spef $::env(PORT_VIEW_SPEF)

# Views are written without the driving cells, which write_timing_model would
# count into every arc, and with the built tree in every clock arc.
set ::env(PAE_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(PORT_VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(PORT_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pae_port_$corner -cell_name pae_port $::env(PORT_VIEWS)/pae_port_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEWS)/pae_port.lef
}
