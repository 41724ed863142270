read_db $::env(GAB_FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one register at the east end moved to the west end of the core
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x > [$core xMax] - 20 * $dbu} break
}
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$core xMin] + 2 * $dbu}] $y
puts "fault: [$inst getName] moved from x [expr {$x / $dbu}] um to the west end"

write_db $::env(GAB_FAULT_ODB)
