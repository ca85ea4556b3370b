# deliberate test bug: one cell of the placed tile loses its power connection
read_db $::env(PLACED_ODB)
set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
write_db $::env(OUT_ODB)
