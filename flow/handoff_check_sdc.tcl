set view $::env(HANDOFF_SDC_VIEW)
set failures {}

set file [open $view]
set lines [split [read $file] \n]
close $file

# OUTSIDE FILES
foreach line $lines {
  if {[regexp {^\s*source\M} $line]} {
    lappend failures "sources a file: $line"
  }
  if {[string first /opt/ $line] >= 0} {
    lappend failures "names /opt/: [string range $line 0 100]"
  }
}

# CLOCKS
foreach clock $::env(HANDOFF_CLOCKS) {
  if {![llength [lsearch -all -regexp $lines "^create_clock -name $clock "]]} {
    lappend failures "no create_clock for $clock"
  }
}

# PORT BUDGETS
# A budget without a reference pin was not resolved against the layout's clock arrival
foreach command {set_input_delay set_output_delay} {
  set delays [lsearch -all -inline -regexp $lines "^$command "]
  set unresolved [lsearch -all -inline -not -regexp $delays {-reference_pin }]
  puts "PORT $command [llength $delays] lines, [llength $unresolved] without a reference pin"
  foreach reference [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [join $delays \n]]] {
    puts "PORT $command $reference"
  }
  if {![llength $delays]} {
    lappend failures "no $command"
  } elseif {[llength $unresolved]} {
    lappend failures "$command without a reference pin: [lindex $unresolved 0]"
  }
}

foreach failure $failures {
  puts "CHECK handoff_sdc FAIL $failure"
}
if {[llength $failures]} {
  puts "CHECK handoff_sdc FAIL [file tail $view]"
  exit 1
}
puts "CHECK handoff_sdc PASS [file tail $view]"
