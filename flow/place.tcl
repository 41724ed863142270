source [file join [file dirname [info script]] common.tcl]

load_stage 4_2_stitch.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_wire_parasitics
read_sdc $project/constraints/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# constant outputs
# Synthesis leaves one TIEHI and one TIELO cell for the whole block, and their nets ran from
# the core to the buffers of constant outputs on three edges, with up to 4 ns of slew at the
# routed stage. Each such buffer is therefore moved onto its port, and every load of a tie
# net then gets a tie cell of its own beside it.
set core [$block getCoreArea]
proc place_at_port {inst bterm} {
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xMin], [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  set source [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} continue
  place_at_port $buffer $bterm
  incr moved
}
puts "constant outputs: $moved buffers moved onto their ports"
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# port buffers
# Every switching port gets a buffer of its own at the pin. Under the functional case
# analysis buffer_ports skips the clocks, scan_en and scan_mode, which keep their nets.
buffer_ports -inputs -outputs

# The case on scan_en holds every scan_out at 0 through its output gate, so buffer_ports
# takes them for constants. They switch in shift mode and get their buffers here.
# insert_buffer crashed on these nets.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set port_net [$bterm getNet]
  set gate [$port_net getFirstOutput]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  $gate disconnect
  $gate connect $gated
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  place_at_port $buffer $bterm
}

# electrical repair
# The functional mode holds scan_en at 0, and repair_design leaves a constant net alone, so
# the case is lifted while the 27,000 scan enable loads get their buffer tree.
estimate_parasitics -placement
# The case on scan_mode is lifted as well: under it the reset distribution after the
# synchronizers' bypass is constant, and those nets kept up to 939 ps of slew at SS in
# sign-off, which checks every net in both modes (run record Fourth routed run).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
