# CLOCK DRIVERS
# write_timing_model counts the driving cell of a clock port into every arc, so the mode's SDC is read with
# set_driving_cell passing over clock ports
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
