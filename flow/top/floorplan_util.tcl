proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SRAM instance of a master whose hierarchical name holds the given wrapper name
proc sram_inst {master_name wrapper} {
  foreach inst [insts_of $master_name] {
    if {[regexp "(^|\[./\])${wrapper}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 1 "no $master_name under $wrapper"
}

# Box of a placed instance in microns: x0 y0 x1 y1
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# SRAM pins are all on the left edge of the master, so MY puts them on the east side
proc pin_edge_side {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}

# Row strip kept free of logic along each SRAM pin edge, filled by hold buffers after the tree
proc hold_strip_boxes {} {
  set halo $::env(MACRO_ROWS_HALO_X)
  set width $::env(HOLD_STRIP_WIDTH)
  set boxes {}
  foreach master_name {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} {
    foreach inst [insts_of $master_name] {
      lassign [inst_box $inst] x0 y0 x1 y1
      if {[pin_edge_side $inst] eq "east"} {
        lappend boxes [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $width}] $y1]
      } else {
        lappend boxes [list [expr {$x0 - $halo - $width}] $y0 [expr {$x0 - $halo}] $y1]
      }
    }
  }
  return $boxes
}
