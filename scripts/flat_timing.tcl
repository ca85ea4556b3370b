set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]

proc fail {message} {
  puts "CHECK flat_timing jmm_top $::mode $::corner FAIL: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_TILE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set paths_shown [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set sdc_file constraints/jmm_top.$mode.sdc
if {![file exists $sdc_file]} {
  fail "no constraints $sdc_file for mode $mode"
}

# DESIGN
set load_level jmm_top
set load_corner $corner
set load_top $::env(FLAT_TOP)
set load_tile $::env(FLAT_TILE)
source [file join [file dirname [info script]] flat_timing.load.tcl]

# CONSTRAINTS
# Read flat, the functional SDC excepts more scan paths than in the top's sign-off read, where the tiles are
# macros. Its all_registers also returns the tiles' flops, so the paths to the SI pins inside the tiles are excepted
# too, which the tile's own functional sign-off times at 1 GHz. The false path to the tiles' scan_in pins names
# hierarchical pins, no endpoints in a flat read (warning 1551). A path entering a tile reaches its SI pins only
# through scan_in, so across the tile boundary the excepted paths are those that sign-off excepts.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file: $message"
}
set_propagated_clock [all_clocks]

# SLACK
set to_ns [expr {[sta::unit_scale time] * 1e9}]
proc figure {value} {
  return [format %.4f [expr {$value * $::to_ns}]]
}
set setup_wns [figure [worst_slack -max]]
set setup_tns [figure [total_negative_slack -max]]
set hold_wns [figure [worst_slack -min]]
set hold_tns [figure [total_negative_slack -min]]

# PATHS ACROSS THE TILE BOUNDARY
set boundary [get_pins -of_objects $tiles]
set cross {}
foreach {side label} {max setup min hold} {
  puts "\nWORST PATHS ACROSS THE TILE BOUNDARY, $label, $mode, $corner"
  report_checks -path_delay $side -through $boundary -group_path_count $paths_shown -endpoint_path_count 1 \
    -format end -digits 3
  report_checks -path_delay $side -through $boundary -group_path_count 1 -fields {slew cap fanout} -digits 3
  set found [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  if {![llength $found]} {
    fail "no $label path crosses the tile boundary"
  }
  dict set cross $label [figure [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $found {$path slack}]]]]
}

# RESULT
set verdict PASS
foreach value [list $setup_wns $hold_wns] {
  if {$value < 0} {
    set verdict FAIL
  }
}
set top_source [lindex [dict get $views jmm_top] 0]
set top_file [file tail [lindex [dict get $views jmm_top] 1]]
puts "CHECK flat_timing jmm_top $mode $corner $verdict setup_wns_ns $setup_wns setup_tns_ns $setup_tns\
  hold_wns_ns $hold_wns hold_tns_ns $hold_tns cross_setup_wns_ns [dict get $cross setup]\
  cross_hold_wns_ns [dict get $cross hold] tiles [llength $tiles] top $top_file $top_source"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
