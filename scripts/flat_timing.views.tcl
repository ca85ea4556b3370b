proc fail {message} {
  puts "ERROR flat_timing.views: $message"
  exit 1
}

foreach name {VIEW_ODB VIEW_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file $::env(VIEW_ODB)
set out $::env(VIEW_DIR)
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
file mkdir $out

# LIBERTY
# Typical views suffice here, since only the netlist and the wires are written
foreach lib [glob $platform/lib/NLDM/*_TT_nldm_*.lib*] {
  if {[regexp {_(LVT|RVT|SLVT)_TT_} $lib]} {
    read_liberty $lib
  }
}
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]

# NETLIST
# Cells without signal pins (taps, fill, decap) are left out so that sta links every cell
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v

# PARASITICS
# A database without signal wires (placement) gets estimated wires, and the source file
# says so, so that every result line read from it names it as a stand-in.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.spef
  set source extracted
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  source $platform/setRC.tcl
  # Clock wires as the flow estimates them, on M5 rather than at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/$design.spef
  set source estimated
}

set stream [open $out/$design.source w]
puts $stream "$source [file normalize $odb_file]"
close $stream
puts "VIEWS $design $source from [file tail $odb_file]: $wired routed signal nets"
