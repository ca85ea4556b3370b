# NET NAMES
# Databases built before the clock balance named its nets apart from its buffers (top runs 17 and 18) can hold a
# net named like a cell, which breaks the written netlist and the net names of extracted parasitics. Each such net
# takes a suffix. Connections and wires are unchanged.
read_db $::env(NET_NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Nets renamed: $renamed"
write_db $::env(NET_NAMES_ODB)
