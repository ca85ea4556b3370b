# CLOCK GATE CLONES
# A clock gate in the spine drove registers up to 150 um away over the west tiles, where the tree has no room for
# buffers: those branches reached 258 ps of clock slew at TT and arrived 92 ps from the mean after routing (top run
# 17). Each gate's registers are cut into groups of at most 36 um by 36 um, by halving the longer side at the
# median, and every group gets its own copy of the gate at its centre, on the same clock, enable and test enable.
set ::gate_extent 36.0
set ::gate_min_group 4

proc gate_groups {sinks} {
  if {[llength $sinks] < 2 * $::gate_min_group} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width <= $::gate_extent && $height <= $::gate_extent} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]]] [gate_groups [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [microns $x] [microns $y]]
    }
  }
  set groups [gate_groups $sinks]
  set group_index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / [llength $group]}]
      set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    if {$group_index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]_group$group_index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    set dbu [$block getDbUnitsPerMicron]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr group_index
  }
  if {[llength $groups] > 1} {
    puts [format "Clock gate %s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
  }
}
puts "Clock gate copies: $clone_count"
global_connect
