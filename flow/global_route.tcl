source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] modes.tcl]

read_db $build/5_cts.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# both modes, so that each hold repair of this stage repairs the shift mode too
# (flow/modes.tcl)
read_mode_libs
set_wire_parasitics
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_shift_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# routing layers
# M8 and M9 carry only the power grid. The clock nets route on M6 and M7 alone, the
# layers on which the tree stage estimated them. Allowed down to M4, the router took the
# trunk's east-west runs to M4 where M6 is full in the middle of the band, and the routed
# tree read 115 ps of skew at SS against 55 ps estimated; hold at FF read -49.6 ps at the
# first global route with M4 to M7 and -17.9 ps with M6 and M7 (run record Third routed
# run).
# The strip carries most of its wiring east-west, so M4 and M6 fill first while M5 and
# M7 stay under a third used. M5 to M7 therefore keep only 5 % in reserve, and M2,
# under the cell pins, keeps half. With 15 % kept on M5 to M7, the first global route of
# the fifth routed run's tree left an overflow of 123 after 10 iterations (83 on M7 and
# 28 on M6, no edge over by more than one track; with the clock nets allowed M5 as well,
# the share on M7 was gone, so it was theirs), and setup read -211.6 ps at SS; with 5 %
# the overflow was gone after 11 iterations and setup read -67.3 ps, with the clock nets
# on M6 and M7 as before (run record Sixth routed run).
# The twelfth routed run's first route ended its 20 iterations with an overflow of 125,
# 102 of it on M7, and the overflow iterations ripped up the clock trunk with the rest
# and wound its west nets around the full middle rows of M6 to twice their length. The
# clock read 270 ps of setup skew, setup -351.4 ps and hold -119.2 ps at FF. After one
# iteration the trunk was straight and setup read -75.2 ps, with an overflow of 4,201.
# With the clock on M5 to M7 the trunk wound the same way. With M8 open to the clock
# the router also put signal nets on M8, which the specification keeps for power (run
# record Twelfth routed run).
# M4 keeps 15 % in reserve and M3 25 %. On the thirteenth run's routability-driven tree
# the first route with 25 % on M4 ended its 20 iterations at an overflow of 61 (45 on
# M7, 12 on M6) after 43 minutes, with setup at -288.9 ps at SS and the west trunk net's
# guides at 327 um for a 153 um span. With 15 % it had no overflow after 33 minutes, 4 %
# less wirelength, setup at -191.2 ps and hold at -49.4 ps at FF against -69.7 ps. The
# overflow of its four-round route was horizontal only, in the columns at the east edges
# of the store entry and station fences, where the fenced cells that drive cells
# outside gather (run record Thirteenth routed run).
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# clock nets of up to six pins whose guides run well over the pins' half perimeter
proc report_clock_detours {stage} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] > 6} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] ok x y
      if {!$ok} continue
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + double(max([$box dx], [$box dy])) / $dbu}]
    }
    if {$span > 20 && $length > 1.5 * $span} {
      lappend found [list [$net getName] $span $length]
    }
  }
  puts [format "%s: %d clock nets of up to six pins routed over 1.5 times their span" $stage [llength $found]]
  foreach item [lrange [lsort -real -decreasing -index 2 $found] 0 9] {
    lassign $item name span length
    puts [format "  %s: span %.1f um, guides %.1f um" $name $span $length]
  }
}

# first global route, with a congestion map for the picture
# Each overflow iteration takes about a minute at this size. After 20 any leftover overflow
# is left to the detailed router, and the count is in the log and the congestion report.
# The router drops a congested net's non-default rule one net at a time and starts all
# iterations again for each, so the clock trunk's double-width rule is taken off here.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global route: non-default rule taken off $ndr_nets nets"
pin_access
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_clock_detours "global route"
report_corner_slack "global route"
report_shift_hold "global route"

# electrical repair against global-route parasitics
# The incremental route must be open before repair changes the netlist, so that it reroutes
# only the nets that repair touched. Opened after repair, it ran for over an hour on this
# design (run record First global route). The functional mode holds scan_en at 0 and
# repair_design leaves a constant net alone, so the case is lifted while the scan enable
# tree is repaired.
# The slew and capacitance margins leave room for the difference between global-route
# estimates and extraction: the second routed run, repaired here without margin, kept
# 646 pins over the 320 ps limit at SS in sign-off.
global_route -start_incremental
# The case on scan_mode is lifted as well: under it the reset distribution after the
# synchronizers' bypass is constant, and those nets kept up to 939 ps of slew at SS in
# sign-off, which checks every net in both modes (run record Fourth routed run).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack "global route electrical repair"
report_shift_hold "global route electrical repair"

# setup and hold repair against global-route parasitics
# The second routed run went to detailed routing at -116 ps of setup at SS, because this
# stage repaired only slew and capacitance; its paths were the tick broadcast to the store
# buffer entries and detours between store buffer registers (run record Second routed
# run). Inside an incremental window, setup repair stopped the router with GRT-0228 (an
# edge usage of 65535) after 824 iterations, so timing repair runs between windows, and
# the window around the legalization routes the changed nets again.
# Hold is repaired first. Against global-route parasitics each repair routes its nets
# again, about 4 s an iteration here. After setup repair had spent all setup slack, hold
# repair of 2,258 endpoints had not finished in 40 minutes; ahead of it, with the clock on
# M6 and M7, it cleared 741 endpoints in about 110 iterations (run record Third routed
# run). Setup repair then keeps the hold buffers (no buffer removal).
shift_crossing_hold_uncertainty 30
repair_timing -hold -hold_margin 2 -max_utilization 70
shift_crossing_hold_uncertainty 10
report_corner_slack "global route hold repair"
report_shift_hold "global route hold repair"
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffer_removal
report_corner_slack "global route setup repair"
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_timing.rpt
estimate_parasitics -global_routing
report_corner_slack "global route repaired"
report_shift_hold "global route repaired"

# second round against the routes of the repaired nets
# Repair sees the nets it changes only as estimates until they are routed again. On the
# fourth routed run setup read +0.1 ps after repair and -47.2 ps once the changed cells
# were legalized and their nets routed, and extraction of the detailed routes took the
# worst paths another 20 to 25 ps down (-71.3 ps before the ECO stage's swaps); hold read
# -2.5 ps here and -8.2 ps after extraction, and setup repair after electrical repair left
# slew misses that sign-off found (run record Fourth routed run). So hold and setup are
# repaired again on the routed nets, setup with 20 ps of margin and hold with 5, and
# electrical repair runs again in the window that routes the changes.
# A third and a fourth round run only while the routes of the last one leave setup below
# zero. On the eighth routed run's tree the second round read +8.9 ps after its setup
# repair and -144.1 ps once its changes were legalized and routed: an enable of eight
# successor registers in the reorder field's south pin channel was driven by a NAND2x1
# legalized 45 um away, at 378 ps of slew (run record Eighth routed run).
set round 2
while {$round == 2 || ($round <= 4 && [sta::worst_slack_scene [sta::find_scene ss] max] < 0)} {
  set name [lindex {. . second third fourth} $round]
  shift_crossing_hold_uncertainty 30
  repair_timing -hold -hold_margin 5 -max_utilization 70
  shift_crossing_hold_uncertainty 10
  report_corner_slack "global route $name hold repair"
  report_shift_hold "global route $name hold repair"
  repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
  report_corner_slack "global route $name setup repair"
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement {30 60}
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_$name.rpt
  estimate_parasitics -global_routing
  report_corner_slack "global route repaired in the $name round"
  report_shift_hold "global route repaired in the $name round"
  incr round
}

# reports on global-route parasitics
# They come before the antenna step: on the third routed run repair_antennas left no
# global routes in the session (the kit has no diode cell, GRT-0246), and the estimate
# after it stopped the stage with EST-0005 once the database had been written.
estimate_parasitics -global_routing
write_report $reports/grt_setup_ss.rpt {report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout}}
write_report $reports/grt_hold_ff.rpt {report_checks -path_delay min -scenes ff -group_path_count 10}
write_report $reports/grt_hold_ff_shift.rpt {report_checks -path_delay min -scenes ff_shift -group_path_count 10}
write_report $reports/grt_area.rpt {report_design_area}
report_corner_slack "global route final"
report_shift_hold "global route final"

# antennas
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grt_pdn_$net.rpt
}
write_db $build/5_1_grt.odb
