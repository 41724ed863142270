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
# Timing-driven mode took about ten minutes for each of its two timing updates, spent in the
# resizer rebuffering all 104,000 drivers on one thread, and with the 27,000-load scan_en net
# in play it showed no progress after six. The placement is therefore wirelength driven, and
# the next stage repairs timing on the legal placement.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# legal placement for the checks
# The mem_ pins lie under the 46.8 um target macros, so a register drawn toward them can
# end global placement over a macro. The vertical search therefore reaches 60 um.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# supplies of any added cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/global_place_pdn_$net.rpt
}

write_db $build/4_1_global.odb
