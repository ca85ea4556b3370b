# ONE CORNER
# The reference pin of every port budget is the register nearest the mean clock arrival at the corner loaded
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# Read as sign-off reads them, with the driving cell on the clock ports, unlike the Liberty views
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC_VIEW)
