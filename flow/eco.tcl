source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]

# ECO on the routed database: threshold swaps
# Setup misses left after detailed routing and the electrical and hold repair of
# flow/eco_route.tcl are repaired against extracted parasitics by threshold-voltage
# swaps alone. The three flavours of a cell share its outline and its pin shapes, so the
# routing stays as it is and only the implant layers change. Sizing and buffering for
# setup would need the router again, and on the second routed run's database an
# incremental global route over 18,940 touched nets had not ended after 90 minutes (run
# record Third routed run); flow/eco_route.tcl therefore changes only the few hundred
# nets that slew and hold need. Hold left at FF after extraction is repaired by swaps
# toward slower flavours in sessions of their own, one a mode (flow/eco_hold.tcl).
# The repair only decides the swaps. Made through the resizer on a routed database, they
# also took the wires off every net at a swapped cell (749 nets open at 255 swaps on the
# third routed run, found by sign-off's lvs and parasitics checks), so this session writes
# the list and no database, and flow/eco_apply.tcl makes the swaps on the routed database
# with the database's own master swap, which keeps the wires.

read_db $build/5_3_route.odb
set block [ord::get_db_block]
# Net names that an instance also has were changed by flow/eco_route.tcl already; the
# check stays, since the extracted SPEF would lose such a net's wires.
rename_shared_nets $block eco
set reports $build/reports
file mkdir $reports

read_corner_libs
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef

# The parasitics come before the constraints, as in sign-off: the port budgets are set
# against the mean clock arrival of the registers (at_mean_arrival), which the SDC reads
# from the timer. Read with the constraints first, the budgets took the arrivals without
# wires, and a hold path from cpu_wdata[82] read +4.6 ps here and -0.3 ps in sign-off,
# whose reference register arrived 4.9 ps earlier (run record Sixth routed run). The
# parasitics are read again after the constraints, since the timer keeps the reduced
# models that the arrival queries made before the SDC's loads were set.
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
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
