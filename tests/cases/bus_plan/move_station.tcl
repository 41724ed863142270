# Moves one register group of the bus plan 200 um west in a copy of a placed or routed
# database. The bus plan check must then fail on that group.
set source $::env(GAB_MOVE_FROM)
set target $::env(GAB_MOVE_TO)
set pattern [expr {[info exists ::env(GAB_MOVE_CELLS)] ? $::env(GAB_MOVE_CELLS) : "u_rso.noc_*"}]

read_db $source
set block [ord::get_db_block]
set shift [expr {-200 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {max([[$block getCoreArea] xMin], $x + $shift)}] $y
  incr moved
}
if {!$moved} {
  puts "ERROR: no cell matches $pattern"
  exit 1
}
puts "moved $moved cells of $pattern"
write_db $target
