read_db $::env(GAB_FAULT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# every RVT cell swapped to its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> cell]} continue
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "fault: $swapped RVT cells swapped to SLVT"

write_db $::env(GAB_FAULT_ODB)
