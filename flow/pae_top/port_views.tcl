source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# views are written without the driving cells, which write_timing_model would count into every arc
set ::env(PAE_TIMING_VIEW) 1
read_sdc $::env(PORT_VIEW_SDC)
estimate_parasitics -placement

set corner $::env(CORNERS)
file mkdir $::env(PORT_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pae_port_$corner -cell_name pae_port $::env(PORT_VIEWS)/pae_port_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEWS)/pae_port.lef
}
