source [file join [file dirname [info script]] common.tcl]
set ::check_wires_library 1
source [file join $project scripts check_wires.tcl]

# threshold-flavour swaps of flow/eco.tcl on the routed database
# The database's own master swap keeps every wire. Each line of the list names an
# instance and its new master, which must be a flavour of the old cell with the same
# outline, and no net may lose its wires.

read_db $build/5_3_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set open_before [llength [open_nets $block]]
if {$open_before > 0} {
  fail "eco apply: $open_before nets without wires in 5_3_route.odb"
}

set file [open $build/5_3_eco_swaps.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set swapped 0
foreach line $lines {
  if {$line eq ""} continue
  # Instance names keep their escapes (u_tags.age\[115\]...), so a line is split at its
  # space and not read as a Tcl list, which would drop them.
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    fail "eco apply: unparsed line '$line'"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "eco apply: no instance $name or no master $master_name"
  }
  set old [$inst getMaster]
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$master getWidth]} {
    fail "eco apply: $name from [$old getName] to $master_name is not a flavour swap"
  }
  if {![$inst swapMaster $master]} {
    fail "eco apply: swap of $name to $master_name refused"
  }
  incr swapped
}

set open [open_nets $block]
if {[llength $open] > 0} {
  fail "eco apply: [llength $open] nets lost their wires, first [lrange $open 0 4]"
}
puts "eco apply: $swapped cells swapped, every routed net keeps its wires"
write_db $build/5_3_eco.odb
