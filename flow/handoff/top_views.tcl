source [file join [file dirname [info script]] corners.tcl]
read_db $::env(HANDOFF_ODB)
read_parasitics $::env(HANDOFF_SPEF)

# The model SDC is the hand-off SDC without its driving cells, which
# write_timing_model would count into every arc. Clocks are propagated.
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

set corner $::env(HANDOFF_CORNER)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pae_top_$corner -cell_name pae_top $::env(HANDOFF_OUT)/pae_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/pae_top.lef
}
