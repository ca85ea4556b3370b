# Corrects a Liberty view written by write_timing_model against the flat timing of the final layout. Both sides are
# the port figures of flow/handoff_compare.tcl: the raw view's in a wrapper, and the layout's read flat, under the
# same clocks, drivers, loads, case analysis and derates. Where the raw view reads easier than the layout:
#
# - an input's setup or hold arcs to that clock get the difference added to every value;
# - an output's clock-to-output arcs from that clock get the difference added where the maximum is optimistic;
# - where the minimum is optimistic, each clock-to-output arc gets a copy whose delays are lower by the difference,
#   with the same transitions. A timing analysis takes the latest arc for the maximum and the earliest for the
#   minimum, so the copy gives the minimum and the original arc the maximum. The copy carries the condition
#   'when' on its clock, which is true just after the clock's rising edge and is never held by case analysis;
#   without a condition OpenSTA keeps only the first of two arcs between the same pins.
#
# The mode's SDC derates cell delays, so a clock-to-output difference is divided by its early or late derate
# before it moves an arc; a check arc is not derated. Differences are rounded up to 0.01 ps. The view's table
# slopes are kept, so the correction is exact at the comparison's drivers and loads. The comparison of the
# corrected view then judges the result against the margin.
set level $::env(HANDOFF_LEVEL)
set title "$level $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"

proc fail {message} {
  puts "ERROR handoff_correct $::title: $message"
  exit 1
}

source [file join [file dirname [info script]] handoff_figures.tcl]

set view [read_figures $::env(HANDOFF_VIEW_FIGURES)]
set layout [read_figures $::env(HANDOFF_LAYOUT_FIGURES)]

# DERATES
# The SDC's derate of every cell, early and late, following the SDCs that it sources from its own folder; a derate
# that names objects applies to some cells only
proc sdc_derate {file which {derate 1.0}} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s.*info script.*\s([A-Za-z0-9_.]+\.sdc)\]\s*$} $line -> name]} {
      set derate [sdc_derate [file join [file dirname $file] $name] $which $derate]
    }
    if {[regexp {^\s*set_timing_derate\s+(.*)$} $line -> arguments] && "-$which" in $arguments
        && "-net_delay" ni $arguments && ![regexp {[$\[]} $arguments]} {
      foreach word $arguments {
        if {[string is double -strict $word]} {
          set derate $word
        }
      }
    }
  }
  return $derate
}
set early [sdc_derate $::env(HANDOFF_SDC) early]
set late [sdc_derate $::env(HANDOFF_SDC) late]

# OFFSETS
# A positive difference is the time by which the view reads easier, as in the comparison's report
set offsets {}
dict for {key value} [dict get $view values] {
  lassign $key port clock measure
  if {![dict exists $layout values $key]} {
    continue
  }
  set view_value [lindex $value 0]
  set layout_value [lindex [dict get $layout values $key] 0]
  set difference [expr {$measure eq "clock_to_output_min" ? $view_value - $layout_value : $layout_value - $view_value}]
  if {$difference > 0.005} {
    switch -- $measure {
      clock_to_output_max {set difference [expr {$difference / $late}]}
      clock_to_output_min {set difference [expr {$difference / $early}]}
    }
    dict set offsets $port $clock $measure [expr {ceil($difference * 100.0) / 100.0}]
  }
}

# VIEW
set stream [open $::env(HANDOFF_RAW_LIB)]
set lines [split [read $stream] "\n"]
close $stream

# The timing group that starts at line index first, with its related pin, timing type and end
proc timing_group {lines first} {
  set depth 0
  set related ""
  set type ""
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    regexp {timing_type\s*:\s*([a-z_]+)\s*;} $line -> type
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return [list $index $related $type]
    }
  }
  fail "timing group at line [expr {$first + 1}] does not end"
}

# The group's lines with every value of the named tables moved by an offset
proc shift_tables {group tables offset} {
  set result {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*([a-z_]+)\s*\([^)]*\)\s*\{} $line -> name]} {
      set table $name
    }
    if {$table in $tables && [regexp {^(\s*values\s*\()(.*)(\)\s*;.*)$} $line -> head body tail]} {
      set moved [regsub -all {\-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&+$offset}\]\]"]
      set line "$head[subst -nobackslashes -novariables $moved]$tail"
    }
    lappend result $line
  }
  return $result
}

set output {}
set pin ""
set applied {}
set copies 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
    set pin $name
  }
  if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line] || ![dict exists $offsets $pin]} {
    lappend output $line
    continue
  }
  lassign [timing_group $lines $index] last related type
  set group [lrange $lines $index $last]
  set index $last
  if {![dict exists $offsets $pin $related]} {
    lappend output {*}$group
    continue
  }
  set port_offsets [dict get $offsets $pin $related]
  set measures {}
  switch -glob -- $type {
    setup_* {set measures setup}
    hold_* {set measures hold}
    rising_edge - falling_edge {set measures {clock_to_output_max clock_to_output_min}}
  }
  set original $group
  foreach measure $measures {
    if {![dict exists $port_offsets $measure]} {
      continue
    }
    set offset [dict get $port_offsets $measure]
    switch -- $measure {
      setup - hold {set group [shift_tables $group {rise_constraint fall_constraint} $offset]}
      clock_to_output_max {set group [shift_tables $group {cell_rise cell_fall} $offset]}
    }
    dict set applied [list $pin $related $measure] $offset
  }
  lappend output {*}$group
  if {"clock_to_output_min" in $measures && [dict exists $port_offsets clock_to_output_min]} {
    set copy [shift_tables $original {cell_rise cell_fall} [expr {-[dict get $port_offsets clock_to_output_min]}]]
    set type_line [lsearch -regexp $copy {timing_type\s*:}]
    regexp {^(\s*)} [lindex $copy $type_line] -> indent
    lappend output {*}[linsert $copy [expr {$type_line + 1}] "${indent}when : \"$related\";"]
    incr copies
  }
}

# Every offset must have found its arcs
set missing {}
dict for {port by_clock} $offsets {
  dict for {clock by_measure} $by_clock {
    dict for {measure offset} $by_measure {
      if {![dict exists $applied [list $port $clock $measure]]} {
        lappend missing "$port $clock $measure"
      }
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] corrections found no arc in the view, for example [lindex $missing 0]"
}

set stream [open $::env(HANDOFF_LIB) w]
puts -nonewline $stream [join $output "\n"]
close $stream
set largest 0.0
dict for {key offset} $applied {
  set largest [expr {max($largest, $offset)}]
}
puts [format "CORRECTED %s: %d arcs moved, %d minimum clock-to-output arcs added, largest move %.2f ps (derates %s early, %s late)" \
  $title [dict size $applied] $copies $largest $early $late]
