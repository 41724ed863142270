source [file join [file dirname [info script]] common.tcl]

# ECO on the routed database
# One round in one mode: extract, repair what the extracted timing still misses, place the
# new and resized cells while every other cell stays where it is, destroy the wires of the
# nets whose pins changed, and route those nets again, globally and in detail. The mode
# comes from GAB_ECO_MODE (func: slew, capacitance, setup and hold; shift: hold only), the
# input and output databases from GAB_ECO_IN and GAB_ECO_OUT under the build folder. The
# functional round runs first and the shift round on its result, each in a session of its
# own, since OpenSTA here holds one mode a session.

set mode $::env(GAB_ECO_MODE)
set in_odb $::env(GAB_ECO_IN)
set out_odb $::env(GAB_ECO_OUT)
if {$mode ni {func shift}} {
  fail "ECO mode $mode is neither func nor shift"
}

read_db $build/$in_odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

read_corner_libs
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco_$::mode.spef
  read_spef -corner ss $::build/eco_$::mode.spef
  read_spef -corner ff $::build/eco_$::mode.spef
}

extract
report_corner_slack "eco $mode extracted"
write_report $reports/eco_${mode}_before.rpt {report_checks -path_delay min_max -scenes {ss ff} -group_path_count 10 -format end}

# cells before the repair, by name and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The fillers leave no room for new cells; the final stage places them again.
remove_fillers

if {$mode eq "func"} {
  repair_design -slew_margin 5 -cap_margin 5
  report_corner_slack "eco $mode electrical repair"
  repair_timing -setup -repair_tns 100 -max_utilization 75
  report_corner_slack "eco $mode setup repair"
}
repair_timing -hold -hold_margin 5 -max_utilization 75
report_corner_slack "eco $mode hold repair"

# cells that repair added or resized; the rest is locked while those are legalised
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco $mode: [llength $changed] cells added or resized, $removed removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco $mode: [dict size $touched] nets routed again"

# guides for every net
# The incremental global route of a database read from disk treats every net as changed and
# reroutes them one by one: with 18,940 touched nets it had not ended after 90 minutes. A
# whole global route takes about 8. The detailed router keeps the wiring of the nets that
# still have it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/eco_${mode}_congestion.rpt

detailed_route \
  -output_drc $reports/eco_${mode}_drc.rpt \
  -verbose 1
check_antennas -report_file $reports/eco_${mode}_antennas.rpt

global_connect
write_db $build/$out_odb

extract
report_corner_slack "eco $mode routed"
write_report $reports/eco_${mode}_after.rpt {report_checks -path_delay min_max -scenes {ss ff} -group_path_count 10 -format end}
