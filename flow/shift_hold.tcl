source [file join [file dirname [info script]] common.tcl]

# Hold repair in the shift mode, in a session of its own after the clock tree stage.
# The functional mode holds scan_en and scan_mode at 0 and cuts hold between the two
# clocks and from the resets, since the clocks are asynchronous there. In the shift mode
# the tester drives both clocks in phase, so the paths between the domains and the
# reset releases have hold and removal checks that the functional repair never sees
# (second routed run: -220 ps at SS into the ring transfer's request synchronizer,
# -35 ps removal at the ring reset synchronizer). OpenSTA of this OpenROAD cannot hold
# both modes in one session, so this stage reads the shift constraints alone.

read_db $build/5_cts.odb
set block [ord::get_db_block]

read_corner_libs
set_wire_parasitics
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc $project/constraints/shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_corner_slack "shift mode"
write_report $build/reports/shift_hold_before.rpt {report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -format end}

# Paths between the two clocks get 20 ps more margin than the rest. Their hold slack
# rests on the difference between the two trees' insertion, which moves after routing
# (-10.9 ps after extraction on the fourth routed run's final database at +10.0 ps here),
# while their only other check, the functional mode's 1,111 ps bound, leaves them room for
# the buffers. The extra uncertainty holds in this session only and is set back for the
# reports.
set_clock_uncertainty -hold 30 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_clock_uncertainty -hold 30 -from [get_clocks clk_core] -to [get_clocks clk_ring]
repair_timing -hold -hold_margin 10 -max_utilization 70
set_clock_uncertainty -hold 10 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_clock_uncertainty -hold 10 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/shift_hold_pdn_$net.rpt
}

estimate_parasitics -placement
report_corner_slack "shift mode repaired"
write_report $build/reports/shift_hold_after.rpt {report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -format end}
write_db $build/5_cts.odb
