set corner $::env(HANDOFF_CORNER)

# ONE CORNER
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The clock ports are read undriven first (the timing views' reading), then driven by the SDC's input buffer. No
# data path is timed here, so the functional scan exceptions are left out as in the flow's read.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
set ::flow_times_scan 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ARRIVALS
# The latency of each register's active edge, midway between early and late, from the procedures that the SDC
# sources. Clock gates, the tiles and the SRAMs are left out.
proc report_arrivals {driver} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock $::env(HANDOFF_CLOCKS) {
    if {![dict exists $latencies $clock]} {
      puts "ERROR: $clock reaches no register"
      exit 1
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "ARRIVAL %s %s %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $::corner $driver $clock \
      [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}

report_arrivals ideal
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $::env(HANDOFF_CLOCKS)]
report_arrivals BUFx4
