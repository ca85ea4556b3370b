set level $::env(HANDOFF_LEVEL)
set failures {}

# PIN MAP
# Pattern, edge, layers and, for a pin held near the middle of its edge, the distance allowed from there (um). The
# first pattern that matches binds. From the specification, section Floorplan, and the integration notes, section
# Outline and pins.
set pin_map [dict create \
  jmm_top {
    {op_* west M6} {wt_* west M6} {desc_* west M6}
    {res_* east M6}
    {clk south {M5 M7} 4.0} {* south {M5 M7}}
  } \
  jmm_tile {
    {* west M4}
  }]
set supply_layers [dict create jmm_top M9 jmm_tile M5]

# ABSTRACT
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "CHECK handoff_lef $level FAIL no macro $level in $::env(HANDOFF_LEF)"
  exit 1
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc edges {box} {
  set found {}
  if {[$box xMin] <= 0} { lappend found west }
  if {[$box xMax] >= $::width} { lappend found east }
  if {[$box yMin] <= 0} { lappend found south }
  if {[$box yMax] >= $::height} { lappend found north }
  return $found
}

# PINS
set counts {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
  if {![llength $boxes]} {
    lappend failures "$name has no shape"
    continue
  }
  if {[$term getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne [dict get $supply_layers $level]} {
        lappend failures "supply pin $name has a shape on $layer, not [dict get $supply_layers $level]"
      }
    }
    dict incr counts "supply [dict get $supply_layers $level]"
    continue
  }
  foreach rule [dict get $pin_map $level] {
    lassign $rule pattern edge layers centre
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend failures "$name is on $layer, not [join $layers { or }]"
    }
    if {$edge ni [edges $box]} {
      lappend failures "$name lies at ([expr {[$box xMin] / double($micron)}], [expr {[$box yMin] / double($micron)}]),\
        not on the $edge edge"
    }
    if {$centre ne ""} {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $width / 2.0) / $micron}]
      if {$offset > $centre} {
        lappend failures "$name lies [format %.3f $offset] um from the middle of its edge, more than $centre"
      }
    }
    dict incr counts "$edge $layer"
  }
}

# OBSTRUCTIONS
# Each blocked layer needs one obstruction over the whole outline, so that nothing can route over the block
foreach name $::env(HANDOFF_BLOCKED_LAYERS) {
  set whole 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $name && [llength [edges $box]] == 4} {
      set whole 1
    }
  }
  if {!$whole} {
    lappend failures "no obstruction on $name covers the whole outline"
  }
}

# RESULT
dict for {place count} $counts {
  puts "PINS $level $place $count"
}
set summary "[format %.3f [expr {$width / double($micron)}]] x [format %.3f [expr {$height / double($micron)}]] um,\
  [llength [$master getMTerms]] pins, blocked $::env(HANDOFF_BLOCKED_LAYERS)"
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK handoff_lef $level FAIL $failure"
  }
  exit 1
}
puts "CHECK handoff_lef $level PASS $summary"
