# LVT and RVT cells to SLVT
read_db $::env(FAULT_IN_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(FAULT_OUT_ODB)
