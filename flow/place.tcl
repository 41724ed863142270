source [file join [file dirname [info script]] common.tcl]

load_stage 4_2_stitch.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_wire_parasitics
read_sdc $project/constraints/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# electrical repair
# The functional mode holds scan_en at 0, and repair_design leaves a constant net alone, so
# the case is lifted while the 27,000 scan enable loads get their buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement -max_displacement {30 60}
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
utl::teeStringBegin
report_design_area
set area_report [utl::teeStringEnd]
set file [open $reports/place_area.rpt w]
puts -nonewline $file $area_report
close $file
puts "placed: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
