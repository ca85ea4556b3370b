# Flat setup and hold of jmm_top with every jmm_tile copy linked from its netlist, in one
# mode at one corner. Each tile copy gets the tile's parasitics by read_spef -path, so paths
# that cross the tile boundary are timed on both levels' wires. Run in sta from the project
# root with FLAT_MODE (func or shift), FLAT_CORNER (slow or fast), FLAT_TOP and FLAT_TILE
# (folders written by flat_timing.views.tcl) and FLOW_HOME set.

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

# INPUTS
set views {}
foreach {level folder} [list jmm_top $::env(FLAT_TOP) jmm_tile $::env(FLAT_TILE)] {
  foreach suffix {v spef source} {
    if {![file exists $folder/$level.$suffix]} {
      fail "no $folder/$level.$suffix; write it with flat_timing.views.tcl"
    }
  }
  set stream [open $folder/$level.source]
  dict set views $level [string trim [read $stream]]
  close $stream
}
if {![string match extracted* [dict get $views jmm_tile]]} {
  fail "the tile's parasitics are not extracted ([dict get $views jmm_tile])"
}

# LIBERTY
switch $corner {
  slow { set kit_corner SS }
  fast { set kit_corner FF }
  default { fail "corner $corner is neither slow nor fast" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
    if {![file exists $lib_dir/asap7sc7p5t_$name]} {
      fail "no Liberty $lib_dir/asap7sc7p5t_$name"
    }
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
# The SRAMs have typical views only; the SDC derates them
foreach name {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$name.lib
}

# NETLISTS
read_verilog $::env(FLAT_TILE)/jmm_tile.v
read_verilog $::env(FLAT_TOP)/jmm_top.v
if {[catch {link_design jmm_top} message]} {
  fail "link: $message"
}
set tiles [get_cells -filter "ref_name == jmm_tile" *]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] jmm_tile instances linked, expected 16"
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the slow and the fast corner read the same files
read_spef $::env(FLAT_TOP)/jmm_top.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE)/jmm_tile.spef
}
# A driver without a load (an unread input, a dummy clock load, a spare tie) has no wire to annotate
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
  fail "cannot read report_parasitic_annotation: [string range $report 0 200]"
}
set unannotated {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    fail "cannot find the unannotated driver $name"
  }
  if {[load_count $pin] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers with loads have no or partial parasitics, for example [lrange $unannotated 0 4]"
}

# CONSTRAINTS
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
  dict set cross $label [figure [tcl::mathfunc::min {*}[lmap path $found {$path slack}]]]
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
