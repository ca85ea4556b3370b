set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SWAP
# Every DFFHQN becomes the SDFHx1 of its threshold voltage under the same name; both have only QN.
# The first stage of each synchronizer stays a plain flop and off the chains, so that its possibly
# metastable output reaches nothing but the second stage. The reset synchronizers are DFFASRHQN,
# which has no scan twin, and stay as they are.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  if {[string match *sync_stage1* [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  lappend flops [list $inst $vt]
}

# SWAP
# odb swaps only masters with the same pins, so each flop is built anew and takes over the old one's nets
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

# Only synchronizer flops may be left without a scan twin
set others {}
set unexpected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend others "[$inst getName] ($master)"
    if {![string match *sync_stage1* [$inst getName]] && ![string match DFFASRHQN* $master]} {
      incr unexpected
    }
  }
}
puts "Scan swap: [llength $flops] flops now SDFHx1, [llength $others] flops off the chains:"
foreach other [lsort $others] {
  puts "  $other"
}
if {$unexpected > 0} {
  error "Scan swap: $unexpected registers have no scan flop"
}
