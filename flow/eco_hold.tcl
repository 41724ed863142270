source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] hold_swaps.tcl]

# Hold on the routed database, one mode a session (GAB_ECO_MODE func or shift)
# The session reads the routed database, makes the swaps listed so far (the setup swaps
# of flow/eco.tcl and, in the shift session, the functional session's hold swaps), times
# its mode against the parasitics that flow/eco.tcl extracted, and repairs the hold
# misses left at FF by swaps toward slower flavours (flow/hold_swaps.tcl), to 3 ps of
# margin, keeping 5 ps of setup slack at SS at every pin of a swapped cell. Its swaps are
# added to the list that flow/eco_apply.tcl makes.
# The setup session's timer is not reused: after repair_timing had swapped cells there,
# the timing of later swaps read -974.9 ps of setup at SS until the parasitics were read
# again, so each mode starts from a fresh session with the SPEF read once.
# In the shift mode only cells whose output reaches scan inputs alone are swapped, so
# that no functional path changes; the shift mode's period of 10 ns leaves their setup
# far from binding. A slower cell only lengthens hold paths, so the functional session's
# swaps cannot break hold in the shift mode.

set mode $::env(GAB_ECO_MODE)
if {$mode ni {func shift}} {
  fail "eco hold: mode '$mode' is neither func nor shift"
}
set label "eco hold $mode"

read_db $build/5_3_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
rename_shared_nets $block "eco hold $mode"
set reports $build/reports

# the swaps listed so far
# Instance names keep their escapes (u_tags.age\[115\]...), so a line is split at its
# space and not read as a Tcl list, which would drop them.
set list $build/5_3_eco_swaps.txt
set file [open $list]
set lines [split [string trim [read $file]] "\n"]
close $file
set listed 0
foreach line $lines {
  if {$line eq ""} continue
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    fail "$label: unparsed line '$line'"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "$label: no instance $name or no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    fail "$label: swap of $name to $master_name refused"
  }
  incr listed
}
puts "$label: $listed listed swaps made"

# parasitics before and after the constraints, as in flow/eco.tcl
read_corner_libs
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
report_corner_slack "$label before"
write_report $reports/eco_hold_${mode}_before.rpt {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
# A master swap marks its nets for the global router, which crashes unless its
# incremental mode is open; no net is routed again.
global_route -start_incremental
if {$mode eq "func"} {
  hold_swaps 3.0 5.0 $label
} else {
  hold_swaps 3.0 5.0 $label scan_only
}
report_corner_slack "$label after"
write_report $reports/eco_hold_${mode}_after.rpt {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}

# every change must be a swap between flavours of one cell
set file [open $list a]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    fail "$label: added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$new getWidth]} {
    fail "$label: changed $name from [$old getName] to [$new getName]"
  }
  puts $file "$name [$new getName]"
  incr added
}
close $file
if {[dict size $before] != [llength [$block getInsts]]} {
  fail "$label: cells removed"
}
puts "$label: $added swaps added to the list"
