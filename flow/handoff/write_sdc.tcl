source [file join [file dirname [info script]] corners.tcl]
read_db $::env(HANDOFF_ODB)
read_parasitics $::env(HANDOFF_SPEF)

# The project SDC sets its port budgets against the mean clock arrival of the
# built tree, through the sign-off helper. The timer holds the result, so
# write_sdc gives every delay with its reference pin and no helper call.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_PROJECT_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT_SDC)

# worst slack of the project SDC at every corner
set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner [dict keys $corner_files] {
  foreach side {max min} {
    puts $figures [list $corner $side [sta::worst_slack -$side -corner $corner]]
  }
}
close $figures
