source [file join [file dirname [info script]] common.tcl]

read_db $build/5_1_grt.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# detailed routing on the global guides
# The first routed run fell to 113 violations by iteration 13, most of them in one macro pin
# corner, and each later iteration took 3 to 7 minutes without clearing them (run record
# First routed run). The router stops after iteration 20 and leaves what is left in the
# DRC report, for the floorplan and the ECO stage to clear.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route \
  -droute_end_iter 20 \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build/logs/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# antennas left after routing
# Each round puts diodes beside the failing gates and routes the changed nets again.
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -ratio_margin 10
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

global_connect
write_db $build/5_2_route.odb
