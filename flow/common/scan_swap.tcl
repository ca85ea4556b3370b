# Every DFFHQN becomes the scan flop SDFHx1 of the same threshold voltage, under the same
# name. Both have only QN, so the functional netlist keeps its polarity. SE joins the scan_en
# port; SI is left open until the chains are stitched after global placement. odb swaps only
# masters with the same pins, so each flop is built anew and takes over the old one's nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    lappend flops [list $inst $vt]
  }
}

foreach entry $flops {
  lassign $entry inst vt
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "Scan swap: [llength $flops] flops now SDFHx1, $remaining other flops left"
if {$remaining > 0} {
  error "Scan swap: $remaining registers have no scan flop"
}
