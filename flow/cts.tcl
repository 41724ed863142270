source [file join [file dirname [info script]] common.tcl]

read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# slow and fast corners
read_corner_libs

# clock wires on the trunk layers
# The platform estimates every clock wire at 51 ohm/um. The trunk runs on M6 east-west
# and M7 north-south at about 12 ohm/um, so the tree is sized for those layers.
set_wire_parasitics
set_wire_rc -clock -layers {M6 M7}
read_sdc $project/constraints/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# clock gates to SLVT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} [$master getName] -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  }
}

# clock gates cloned by location
# Synthesis gives each enable one gate, whose registers can spread over 200 um of the
# strip. The tree below such a gate is deep, and the tree builder balances gated branches
# only coarsely. Each gate is copied for every 60 um tile that holds its registers, and
# each copy is placed at the centre of its own registers.
set tile [expr {60 * $dbu}]
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set groups [dict create]
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] $term
  }
  set index 0
  dict for {key terms} $groups {
    set x 0
    set y 0
    foreach term $terms {
      lassign [[$term getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $terms]}]
    set y [expr {$y / [llength $terms]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master [$gate getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_clone_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $clones copies added"

# sram clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the
# registers, so their pins are taken off here and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# clock trees for clk_core and clk_ring
# repair_timing can stop with ODB-0445 on the tree builder's own non-default rule, so the
# tree is built without it and the trunk gets a rule of its own at the end. Dummy loads
# are left out because the builder finds no physical cell for them (CTS-0118) with two
# corners loaded.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# ungated part of the clk_core tree
# Nets that reach a register are leaves, the others are trunk. The walk stops at the gates.
set leaves {}
set trunk {}
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {![string match ICG* $cell]} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $net
  } else {
    lappend trunk $net
  }
}
puts "clk_core register tree: [llength $trunk] trunk nets, [llength $leaves] leaf nets"

# sram clock pins on the register tree
# Each macro gets a copy of the nearest leaf buffer, fed from that buffer's input net and
# placed beside the clock pin. The pin (25 fF) is as large as 40 flops and would slow a
# shared leaf.
set index 0
foreach pin $sram_pins {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set master [$leaf_buffer getMaster]
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s: leaf %s at %.1f um" [$macro getName] [$leaf_buffer getName] [expr {double($best) / $dbu}]]
  incr index
}

# legal placement of the tree
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# constraints against the built tree
# The port delays count from the mean clock arrival, which the SDC measures only once
# the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes ss > $reports/cts_latency_ss.rpt
report_clock_latency -scenes ff > $reports/cts_latency_ff.rpt
report_clock_skew -setup -scenes ss > $reports/cts_skew_ss.rpt
report_clock_skew -hold -scenes ff > $reports/cts_skew_ff.rpt
report_cts -out_file $reports/cts.rpt
puts [format "tree: setup wns %.1f ps at ss, hold wns %.1f ps at ff" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]

# setup and hold repair
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# trunk rule, double width and spacing
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk {
  $net setNonDefaultRule $rule
}

# supplies of the added cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/cts_pdn_$net.rpt
}

write_db $build/5_cts.odb

# timing after the stage
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_hold_ff.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 > $reports/cts_hold_ss.rpt
utl::teeStringBegin
report_design_area
set area_report [utl::teeStringEnd]
set file [open $reports/cts_area.rpt w]
puts -nonewline $file $area_report
close $file
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts [format "cts: setup wns %.1f ps, tns %.1f ps at ss; hold wns %.1f ps, tns %.1f ps at ff; hold wns %.1f ps at ss" \
  [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}] \
  [expr {1e12 * [sta::worst_slack_scene $ff min]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}] \
  [expr {1e12 * [sta::worst_slack_scene $ss min]}]]
