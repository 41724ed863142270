source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# constraints, read strictly
# A warning while the SDC is read means a name that matched nothing, so the stage stops.
set_wire_parasitics
utl::teeStringBegin
read_sdc $project/constraints/func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_log]} {
  fail "constraints/func.sdc raised warnings"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  fail "check_setup found problems, see $reports/check_setup.rpt"
}

# global placement
# Timing-driven mode spent over ten minutes in its virtual repair at 130,000 cells, so the
# placement is wirelength driven and timing is repaired after it.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# electrical repair and legalization
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# supplies of the added buffers
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/place_pdn_$net.rpt
}

write_db $build/4_place.odb
write_def $build/4_place.def

# placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
puts "placed: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
