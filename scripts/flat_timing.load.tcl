# INPUTS
# The sourcing script defines fail and sets load_level, load_corner, load_top and load_tile
set levels [expr {$load_level eq "jmm_top" ? {jmm_top jmm_tile} : {jmm_tile}}]
set views {}
foreach view_level $levels {
  set folder [expr {$view_level eq "jmm_top" ? $load_top : $load_tile}]
  foreach suffix {v spef source} {
    if {![file exists $folder/$view_level.$suffix]} {
      fail "no $folder/$view_level.$suffix; write it with flat_timing.views.tcl"
    }
  }
  set stream [open $folder/$view_level.source]
  dict set views $view_level [string trim [read $stream]]
  close $stream
}
if {![string match extracted* [dict get $views jmm_tile]]} {
  fail "the tile's parasitics are not extracted ([dict get $views jmm_tile])"
}

# LIBERTY
switch $load_corner {
  slow { set kit_corner SS }
  typical { set kit_corner TT }
  fast { set kit_corner FF }
  default { fail "corner $load_corner is not slow, typical or fast" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
      OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
    if {![file exists $lib_dir/asap7sc7p5t_$name]} {
      fail "no Liberty $lib_dir/asap7sc7p5t_$name"
    }
    if {[catch {read_liberty $lib_dir/asap7sc7p5t_$name} message]} {
      fail "$name: $message"
    }
  }
}
# The SRAMs have typical views only; the top's SDC derates them
if {$load_level eq "jmm_top"} {
  foreach name {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} {
    if {[catch {read_liberty $lib_dir/$name.lib} message]} {
      fail "$name.lib: $message"
    }
  }
}

# NETLISTS
set netlists [list $load_tile/jmm_tile.v]
if {$load_level eq "jmm_top"} {
  lappend netlists $load_top/jmm_top.v
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist: $message"
  }
}
if {[catch {link_design $load_level} message]} {
  fail "link: $message"
}
set tiles {}
if {$load_level eq "jmm_top"} {
  set tiles [get_cells -filter "ref_name == jmm_tile" *]
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] jmm_tile instances linked, expected 16"
  }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the slow and the fast corner read the same files
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    fail "$file: $message"
  }
}
if {$load_level eq "jmm_top"} {
  read_parasitics $load_top/jmm_top.spef
  foreach tile $tiles {
    read_parasitics $load_tile/jmm_tile.spef -path [get_full_name $tile]
  }
} else {
  read_parasitics $load_tile/jmm_tile.spef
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

proc find_driver {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    fail "cannot find the pin or port $name"
  }
  return $pin
}

with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report]} {
  fail "cannot read report_parasitic_annotation: [string range $report 0 200]"
}
set unannotated {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers} $name]} {
    continue
  }
  if {[load_count [find_driver $name]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers with loads have no or partial parasitics, for example [lrange $unannotated 0 4]"
}
