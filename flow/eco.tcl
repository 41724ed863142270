source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]

# ECO on the routed database
# Setup misses left after detailed routing are repaired against extracted parasitics by
# threshold-voltage swaps alone. The three flavours of a cell share its outline and its pin
# shapes, so the routing stays as it is and only the implant layers change. Buffers, sizing
# and pin swaps would need the router again: on the second routed run's database the
# incremental global route of a freshly read database had not ended after 90 minutes with
# 18,940 touched nets, and the detailed router then reported 2.8 million violations in its
# first iteration with 710 nets routed again (run record Third routed run). Hold is
# repaired at global route with margin, and what is left at FF after extraction is
# repaired by swaps toward slower flavours in sessions of their own, one a mode
# (flow/eco_hold.tcl); slew is repaired at global route only.
# The repair only decides the swaps. Made through the resizer on a routed database, they
# also took the wires off every net at a swapped cell (749 nets open at 255 swaps on the
# third routed run, found by sign-off's lvs and parasitics checks), so this session writes
# the list and no database, and flow/eco_apply.tcl makes the swaps on the routed database
# with the database's own master swap, which keeps the wires.

read_db $build/5_2_route.odb
set block [ord::get_db_block]
# The clock tree's nets are renamed in this session only, so that the extracted SPEF
# keeps their wires; the database that eco_apply.tcl writes is renamed in the final stage.
rename_shared_nets $block eco
set reports $build/reports
file mkdir $reports

read_corner_libs
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
report_corner_slack "eco extracted"
write_report $reports/eco_before.rpt {report_checks -path_delay min_max -scenes {ss ff} -group_path_count 10 -format end}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# A master swap marks its nets for the global router, which crashes unless its
# incremental mode is open. The mode is never closed, since no net is routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100

# every change must be a swap between flavours of one cell
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    fail "ECO added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$new getWidth]} {
    fail "ECO changed $name from [$old getName] to [$new getName]"
  }
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
  fail "ECO removed cells"
}
puts "eco: $swapped cells swapped to another threshold flavour"

read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
report_corner_slack "eco repaired"
write_report $reports/eco_after.rpt {report_checks -path_delay min_max -scenes {ss ff} -group_path_count 10 -format end}

# the swaps, for flow/eco_apply.tcl
set file [open $build/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if {$old ne [$inst getMaster]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
