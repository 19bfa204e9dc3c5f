# The make recipe fails on the warnings this session prints for an object
# that matches nothing and for unconstrained endpoints.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode the gated registers look unclocked. Endpoints and
# supplies are checked in functional mode only.
if {$::env(CHECK_MODE) eq "func"} {
  check_setup -verbose

  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins unconnected"
  }

  # Before legalization the cells are off their rails, so only the grid
  # itself is checked there.
  check_power_grid -net VDD {*}$::env(CHECK_GRID)
  check_power_grid -net VSS {*}$::env(CHECK_GRID)
}
