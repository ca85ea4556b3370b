set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# ONE CORNER
# With several corners loaded, every view takes the slow corner's clock-to-output times
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CLOCK DRIVERS
source [file join [file dirname [info script]] handoff_drivers.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach port $::env(HANDOFF_RELEASE) {
  puts "Case analysis released on $port"
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
# Loads set after the parasitics are timed wrongly until these are read again
read_spef $::env(HANDOFF_SPEF)

# REGISTERS TIMED
# A flip-flop without a timed data pin means that the mode stops its clock, and its view would lack those arcs.
# The latches are the scan lockup latches, whose D pins the functional SDC excepts, so they are not counted.
set timed {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin slack_max] ne "INF"} {
    dict set timed [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set registers [llength [all_registers -edge_triggered -cells]]
puts "Flip-flops with a timed data pin: [dict size $timed] of $registers"
if {[dict size $timed] < $registers} {
  puts "ERROR: [expr {$registers - [dict size $timed]}] flip-flops of $level have no timed data pin in mode $mode"
  exit 1
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${level}_${mode}_$corner $::env(HANDOFF_LIB)
