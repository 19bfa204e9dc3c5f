# Sourced by the routed stages (hold_eco.tcl, drv_eco.tcl and route_eco.tcl)
# ahead of their extraction.
#
# The technology LEF gives the cut layers no resistance, and the extraction
# then counts none for a via. The platform's figures for the estimate
# (set_layer_rc -via in its SET_RC_TCL) are the kit's, and sign-off's
# extraction counts them too: in run 22 the trunk, which steps between
# tracks through many vias, reached the partitions' clock pins about 40 ps
# later in sign-off than in the flow's estimate.
# Both levels set PAE_ECO_VIA_RESISTANCE; the partition's run 21 was made
# without it.
set vias 0
set via_lines {}
if {[info exists ::env(PAE_ECO_VIA_RESISTANCE)] && $::env(PAE_ECO_VIA_RESISTANCE) eq "1"} {
  set via_lines [split [read [open $::env(SET_RC_TCL)]] "\n"]
  if {[llength $via_lines] == 0} {
    error "ECO: $::env(SET_RC_TCL) is empty"
  }
}
foreach line $via_lines {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "ECO: no cut layer $cut in the technology"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
if {[llength $via_lines] > 0 && $vias == 0} {
  error "ECO: no via resistance in $::env(SET_RC_TCL)"
}
utl::info FLW 966 "ECO: $vias cut layers given the platform's via resistance"
