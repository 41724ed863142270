source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_CHECK_ODB)] ? $::env(GAB_CHECK_ODB) : "$build/6_final.odb"}]
if {![file exists $odb]} {
  puts "utilization: FAIL ($odb does not exist)"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cell and macro area
# Fill and decap cells are left out, taps are counted.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0 || $cell_area == 0} {
  puts "utilization: FAIL (no core area or no cells in $odb)"
  exit 1
}

# The specification fixes the outline from 48 % at synthesis. Taps, the clock tree and
# timing repair add to that, and repair in the flow stops at 70 %.
set limit 70.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
puts [format "utilization: %s %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.0f %%" \
  $verdict $utilization $cell_area $macro_area $core_area $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
