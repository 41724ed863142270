source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_CHECK_ODB)] ? $::env(GAB_CHECK_ODB) : "$build/6_final.odb"}]
if {![file exists $odb]} {
  puts "slvt share: FAIL ($odb does not exist)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# standard cells by flavour
# Fill, decap and tap cells carry no logic and are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "slvt share: FAIL (no standard cells in $odb)"
  exit 1
}

# the specification's limit
set limit 28.0
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt share: %s %.1f %% (%d of %d standard cells), limit %.0f %%" $verdict $share $slvt $cells $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
