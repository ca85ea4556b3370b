# Scan flops are chained by location after global placement: the die is cut into bands two
# rows high, walked west to east and back again, and the walk is split into as many chains of
# equal length as there are scan_in bits. SDFH has only QN, so each stage inverts the data.
set block [ord::get_db_block]

# The pins are fixed in the floorplan, so the flow skips its placement without them
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# SERPENTINE ORDER
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$y / $band_height}]
  lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set chain_count [llength [get_ports scan_in*]]
set flop_count [llength $flops]
if {$flop_count < $chain_count || [llength [get_ports scan_out*]] != $chain_count} {
  error "Scan stitch: $flop_count flops, $chain_count scan inputs, [llength [get_ports scan_out*]] scan outputs"
}

# CHAINS
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the port moves to the last flop and the tie cell goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
