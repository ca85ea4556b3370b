proc fail {message} {
  puts "CHECK vt_share jmm_top FAIL: $message"
  exit 1
}

foreach name {VT_TILE_ODB VT_TOP_ODB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "no database $::env($name)"
  }
}
set limit [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 32.0}]

# CELL COUNTS
# Fill, decap and taps are left out, and so are macros. Tie cells, clock and hold buffers count.
proc count_cells {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "cannot read $file: $message"
  }
  set block [[$db getChip] getBlock]
  set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
  set blocks [dict create]
  set excluded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
      incr excluded
      continue
    }
    if {![string match CORE* $type]} {
      fail "[$inst getName] of $name is neither a macro nor a standard cell (class $type)"
    }
    switch -regexp -matchvar flavor -- $name {
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_SRAM$} { dict incr counts SRAM }
      default { fail "cannot tell the threshold voltage of $name ([$inst getName])" }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    fail "$file holds no standard cell"
  }
  return [dict create counts $counts total $total blocks $blocks excluded $excluded name [$block getName]]
}

proc percent {part whole} {
  return [format %.2f [expr {100.0 * $part / $whole}]]
}

# LEVELS
set tile [count_cells $::env(VT_TILE_ODB)]
set top [count_cells $::env(VT_TOP_ODB)]
if {[dict get $tile name] ne "jmm_tile" || [dict get $top name] ne "jmm_top"} {
  fail "expected the databases of jmm_tile and jmm_top, got [dict get $tile name] and [dict get $top name]"
}
if {![dict exists $top blocks jmm_tile]} {
  fail "the top database holds no jmm_tile instance"
}
set copies [dict get $top blocks jmm_tile]

foreach level {tile top} {
  set data [set $level]
  set slvt [dict get $data counts SLVT]
  set total [dict get $data total]
  puts [format "LEVEL %s cells %d slvt %d lvt %d rvt %d sram %d slvt_pct %s excluded %d" [dict get $data name] $total \
    $slvt [dict get $data counts LVT] [dict get $data counts RVT] [dict get $data counts SRAM] [percent $slvt $total] \
    [dict get $data excluded]]
}

# WHOLE DESIGN
set slvt [expr {[dict get $top counts SLVT] + $copies * [dict get $tile counts SLVT]}]
set total [expr {[dict get $top total] + $copies * [dict get $tile total]}]
set shares [list [percent $slvt $total] [percent [dict get $tile counts SLVT] [dict get $tile total]] \
  [percent [dict get $top counts SLVT] [dict get $top total]]]
set verdict PASS
foreach share $shares {
  if {$share > $limit} {
    set verdict FAIL
  }
}
lassign $shares whole tile_share top_share
puts "CHECK vt_share jmm_top $verdict slvt_pct $whole tile_slvt_pct $tile_share top_slvt_pct $top_share cells $total tiles $copies limit_pct $limit"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
