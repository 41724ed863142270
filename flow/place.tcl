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

# mem_ pins below their registers
# The floorplan packs each mem_ channel's pins in name order along its macro pair before
# any cell is placed, up to 60 um sideways from the registers behind them. Each pin
# moves to the next free M5 track pair at or east of its placed register, in x order,
# over a target macro and never in the pin channel between two.
proc register_x {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    while {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
    }
    return [lindex [$inst getLocation] 0]
  }
  set sum 0
  set count 0
  foreach iterm [$net getITerms] {
    incr sum [lindex [[$iterm getInst] getLocation] 0]
    incr count
  }
  if {$count == 0} {
    return [[$bterm getBBox] xMin]
  }
  return [expr {$sum / $count}]
}

set mem_pins {}
foreach bterm [$block getBTerms] {
  if {[string match mem_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend mem_pins [list $bterm [register_x $bterm]]
  }
}
set mem_macros {}
foreach inst [$block getInsts] {
  if {[regexp {u_sram_(payload|response)_} [$inst getName]]} {
    set box [$inst getBBox]
    lappend mem_macros [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set mem_macros [lsort -integer -index 0 $mem_macros]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set pitch [expr {2 * ([lindex $m5_tracks 1] - [lindex $m5_tracks 0])}]
set first_track [lindex $m5_tracks 0]
set next_x -1

# Every moved pin takes M5's own width and the length that its minimum area needs. The
# pins that the floorplan had put on M7 kept M7's 32 nm width on M5 in the eighth routed
# run, off M5's width table and 68 nm from their neighbours, and the detailed router
# left 1,205 spacing and shape violations at them (run record Eighth routed run).
set m5_width [$m5 getWidth]
set grid [[ord::get_db_tech] getManufacturingGrid]
set dbu [$block getDbUnitsPerMicron]
set m5_length [expr {int(ceil([$m5 getArea] * $dbu * $dbu / $m5_width / $grid)) * $grid}]
foreach entry [lsort -integer -index 1 $mem_pins] {
  lassign $entry bterm x
  set x [expr {max($x, $next_x)}]
  set track {}
  foreach macro $mem_macros {
    lassign $macro left right
    set low [expr {$first_track + (($left - $first_track) / $pitch + 1) * $pitch}]
    set high [expr {$right - $pitch}]
    if {$x > $high} continue
    set track [expr {max($low, $first_track + (($x - $first_track + $pitch - 1) / $pitch) * $pitch)}]
    break
  }
  if {$track eq ""} {
    fail "no track left for [$bterm getName] over the target macros"
  }
  set next_x [expr {$track + $pitch}]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m5 [expr {$track - $m5_width / 2}] 0 [expr {$track + $m5_width / 2}] $m5_length
  $bpin setPlacementStatus PLACED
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

# mem_ port buffers on the macro edge
# A mem_ pin lies under a target macro, so its buffer would be legalized into the
# nearest pin channel and reach the pin along the die edge. It is set on the macro's top
# edge above the pin instead. Global placement drew the inverters and buffers between an
# output buffer and its register toward the pin's first position, so they go back
# beside the register.
foreach bterm [$block getBTerms] {
  if {![string match mem_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin_x [[$bterm getBBox] xMin]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    foreach macro $mem_macros {
      lassign $macro left right top
      if {$pin_x >= $left && $pin_x <= $right} {
        $buffer setLocation [expr {min($pin_x, $right - [[$buffer getMaster] getWidth])}] $top
      }
    }
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set chain {}
    set inst $buffer
    while {1} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} break
      lappend chain $inst
    }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      foreach cell $chain {
        $cell setLocation {*}[$inst getLocation]
      }
    }
  }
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
