# Port timing figures of one side of a view comparison (flow/handoff_compare.tcl), read by the comparison's report
# and by the correction of the views. The caller defines the proc fail, which ends the session.
# Every line of a figures file must parse, and its count must match its last line, so that a session cut short
# never passes
proc read_figures {file} {
  if {![file exists $file]} {
    fail "no figures $file"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set figures [dict create clocks {} ports {} values {}]
  set number 0
  set count {}
  foreach line $lines {
    incr number
    if {$count ne ""} {
      fail "$file:$number follows the END line"
    }
    if {[regexp {^CLOCK (\S+) ([0-9.]+)$} $line -> clock period]} {
      dict set figures clocks $clock $period
    } elseif {[regexp {^PORT (\S+) (input|output)$} $line -> port direction]} {
      dict set figures ports $port $direction
    } elseif {[regexp {^FIGURE (\S+) (\S+) (setup|hold|clock_to_output_max|clock_to_output_min) (-?[0-9]+\.[0-9]+) (\S+)$} \
        $line -> port clock measure value pin]} {
      dict set figures values [list $port $clock $measure] [list $value $pin]
    } elseif {[regexp {^END ([0-9]+)$} $line -> count]} {
      if {$count != [dict size [dict get $figures values]]} {
        fail "$file ends with $count figures but holds [dict size [dict get $figures values]]"
      }
    } else {
      fail "$file:$number cannot be read: $line"
    }
  }
  if {$count eq ""} {
    fail "$file has no END line, so its session did not finish"
  }
  return $figures
}

