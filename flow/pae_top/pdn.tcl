source $::env(FLOORPLAN_DIR)/bumps.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells and the upper mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps of 0.544 um at 5.4 um a pair, derived in the specification
# (Power grid); the partitions draw 400 of the top's 411 mW through the M6 to
# M7 vias onto their own M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $supply_width -spacing $supply_spacing -pitch $supply_pair_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $supply_width -spacing $supply_spacing -pitch $supply_pair_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at pdngen's own cut pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, reached from the M7 straps. The halo keeps the top's straps a
# row's height from a partition's north and south edges: with 0.54 um, the
# first rail of each row band beside a partition lay half inside the halo, got
# no via to the M5 straps, and fed the spine's lowest row only from its ends
# (run 17: VDD 3.554% at a clock buffer of that row).
define_pdn_grid -name partition -macro -cells pae_port -voltage_domains CORE -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
