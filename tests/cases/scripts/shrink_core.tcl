read_db $::env(GAB_FAULT_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]

# core cut to its south half
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
puts "fault: core height cut to [expr {double($middle - [$core yMin]) / [$block getDbUnitsPerMicron]}] um"

write_db $::env(GAB_FAULT_ODB)
