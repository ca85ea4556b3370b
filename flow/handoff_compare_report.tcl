set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set margin $::env(HANDOFF_MARGIN)
set title "$level $mode $corner"
set measures {setup hold clock_to_output_max clock_to_output_min}

proc fail {message} {
  puts "CHECK handoff_compare $::title FAIL: $message"
  exit 1
}

if {![string is double -strict $margin] || $margin < 0} {
  fail "margin '$margin' is not a time in ps"
}

source [file join [file dirname [info script]] handoff_figures.tcl]

set view [read_figures $::env(HANDOFF_VIEW_FIGURES)]
set layout [read_figures $::env(HANDOFF_LAYOUT_FIGURES)]

# SAME CLOCKS AND PORTS
if {[lsort -stride 2 [dict get $view clocks]] ne [lsort -stride 2 [dict get $layout clocks]]} {
  fail "clocks differ: view [dict get $view clocks], layout [dict get $layout clocks]"
}
foreach {one other} {view layout layout view} {
  set missing {}
  dict for {port direction} [dict get [set $one] ports] {
    if {![dict exists [set $other] ports $port] || [dict get [set $other] ports $port] ne $direction} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] ports of the $one are missing from the $other, for example [lrange $missing 0 4]"
  }
}

# DIFFERENCES
# A positive difference is the time by which the view reads easier than the layout: a smaller setup, hold or
# maximum clock to output, or a larger minimum clock to output
set keys [lsort -unique [concat [dict keys [dict get $view values]] [dict keys [dict get $layout values]]]]
set rows {}
set largest {}
set compared 0
set view_only 0
set layout_only {}
foreach key $keys {
  lassign $key port clock measure
  set in_view [dict exists $view values $key]
  set in_layout [dict exists $layout values $key]
  if {!$in_layout} {
    # The view times a path that the layout does not, which is pessimistic
    lassign [dict get $view values $key] view_value
    lappend rows [list $port $clock $measure $view_value - - "view only"]
    incr view_only
    continue
  }
  lassign [dict get $layout values $key] layout_value layout_pin
  if {!$in_view} {
    lappend rows [list $port $clock $measure - $layout_value - "missing from the view"]
    lappend layout_only $key
    continue
  }
  lassign [dict get $view values $key] view_value
  set difference [expr {$measure eq "clock_to_output_min" ? $view_value - $layout_value : $layout_value - $view_value}]
  set verdict [expr {$difference > 0.005 ? "optimistic" : ($difference < -0.005 ? "pessimistic" : "equal")}]
  lappend rows [list $port $clock $measure $view_value $layout_value [format %.2f $difference] $verdict]
  incr compared
  if {![dict exists $largest $measure] || $difference > [lindex [dict get $largest $measure] 0]} {
    dict set largest $measure [list $difference $port $clock $layout_pin]
  }
}

# REPORT
puts "# $title: the Liberty view in a wrapper against the final layout read flat, times in ps"
puts "# difference: the time by which the view reads easier than the layout (positive is optimistic)"
puts [format "%-22s %-6s %-20s %10s %10s %10s  %s" port clock measure view layout difference verdict]
foreach row $rows {
  puts [format "%-22s %-6s %-20s %10s %10s %10s  %s" {*}$row]
}
set worst 0.0
set worst_text "none"
foreach measure $measures {
  if {![dict exists $largest $measure]} {
    puts "LARGEST $measure none"
    continue
  }
  lassign [dict get $largest $measure] difference port clock pin
  puts [format "LARGEST %s %.2f %s %s layout %s" $measure $difference $port $clock $pin]
  if {$worst_text eq "none" || $difference > $worst} {
    set worst $difference
    set worst_text "$measure $port"
  }
}

# VERDICT
if {!$compared} {
  fail "no figure was measured on both sides"
}
set verdict PASS
set reasons {}
if {[llength $layout_only]} {
  set verdict FAIL
  lappend reasons "[llength $layout_only] figures of the layout have no arc in the view, for example [lindex $layout_only 0]"
}
if {$worst > $margin} {
  set verdict FAIL
  lappend reasons "optimistic by more than the margin"
}
puts [format "CHECK handoff_compare %s %s largest_optimistic_ps %.2f (%s) margin_ps %s compared %d view_only %d%s" \
  $title $verdict $worst $worst_text $margin $compared $view_only [expr {[llength $reasons] ? ": [join $reasons {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
