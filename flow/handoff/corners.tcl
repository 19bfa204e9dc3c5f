# Liberty by corner from a list of "corner file" lines. With HANDOFF_CORNER
# set, only that corner is read, so that no other corner's view of a cell
# stands in for it.
set corner_files {}
set list [open $::env(HANDOFF_LIBS)]
while {[gets $list line] >= 0} {
  if {[llength $line] != 2} { error "$::env(HANDOFF_LIBS): unreadable line: $line" }
  lassign $line corner file
  if {[info exists ::env(HANDOFF_CORNER)] && $corner ne $::env(HANDOFF_CORNER)} continue
  dict lappend corner_files $corner $file
}
close $list
if {![dict size $corner_files]} { error "$::env(HANDOFF_LIBS): no Liberty files" }

suppress_msg 1212 1140
define_corners {*}[dict keys $corner_files]
dict for {corner files} $corner_files {
  foreach file $files { read_liberty -corner $corner $file }
}

# Parasitics by corner. Sign-off writes an extraction for each corner, and where
# its three files are identical the hand-off keeps one, LEVEL.spef, for all.
proc read_parasitics {base} {
  global corner_files
  if {[file exists $base.spef]} {
    read_spef $base.spef
    return
  }
  foreach corner [dict keys $corner_files] {
    set extraction [dict get {slow SS typ TT fast FF} $corner]
    if {![file exists ${base}_$extraction.spef]} { error "no parasitics: neither $base.spef nor ${base}_$extraction.spef" }
    read_spef -corner $corner ${base}_$extraction.spef
  }
}
