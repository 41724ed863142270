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
set_dont_use $dont_use_cells

# leaf groups
# A group is halved across its longer side until it holds at most leaf_size clock pins
# within leaf_span um of half perimeter, so that no leaf driver sees more than a short
# net of 24 registers.
set leaf_size 24
set leaf_span [expr {40 * $dbu}]

proc split_by_location {pins} {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= $::leaf_size && $width + $height <= $::leaf_span} {
    return [list $pins]
  }
  set pins [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat \
    [split_by_location [lrange $pins 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $pins $half end]]]
}

proc register_groups {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} continue
    lassign [$term getAvgXY] found x y
    lappend pins [list $term $x $y]
  }
  if {[llength $pins] == 0} {
    return {}
  }
  return [split_by_location $pins]
}

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 1]
    incr y [lindex $pin 2]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc move_pins {pins net} {
  foreach pin $pins {
    set term [lindex $pin 0]
    $term disconnect
    $term connect $net
  }
}

# clock gates split into leaf drivers
# Synthesis gives each enable one gate, whose registers can spread over 200 um of the
# strip. Each gate is copied until every copy drives one leaf group, placed at the
# group's centre, so the gate is itself the leaf driver and its gated net needs no tree.
# Every copy starts as an SLVT ICGx5, whose delay matches the BUFx4f leaf buffers below.
set leaf_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set leaf_drivers {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set core_gate [expr {[[[$gate findITerm CLK] getNet] getName] eq "clk_core"}]
  set index 0
  foreach pins [register_groups $gated] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_pins $pins $net
      incr copies
    }
    $copy swapMaster $leaf_gate
    $copy setLocation {*}[centre $pins]
    if {$core_gate} {
      lappend leaf_drivers $copy
    }
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates] gates, $copies copies added"

# leaf buffers for the ungated registers
set root_net [$block findNet clk_core]
set leaf_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set index 0
foreach pins [register_groups $root_net] {
  set buffer [odb::dbInst_create $block $leaf_buffer clk_core_leaf_$index]
  set net [odb::dbNet_create $block clk_core_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  move_pins $pins $net
  $buffer setLocation {*}[centre $pins]
  $buffer setPlacementStatus PLACED
  lappend leaf_drivers $buffer
  incr index
}
puts "clk_core: $index leaf buffers"

# sram clock pins on leaf buffers of their own
# Each macro clock pin gets a buffer beside it that hangs on the trunk like any other
# leaf driver, so the tree balances the macro with its registers. The tree builder would
# otherwise give the macros a tree of their own, clocked well before the registers.
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set sram_buffers {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  set y [expr {min(max($pin_y, [$box yMin] + 2 * $dbu), [$box yMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block $sram_buffer clk_core_sram_$index]
  set net [odb::dbNet_create $block clk_core_sram_$index]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  incr index
}
puts "clk_core: $index sram leaf buffers"

# clk_core trunk
# A binary tree of M6 runs fed from the pin by an M7 drop. Each node has one buffer for
# each direction, which sits at the node and drives the wire to the next node, so every
# tap is reached through the same buffers and the same length. The west half runs along
# the middle of the band between the macro rows. East of the centre the middle rows of M6
# are nearly full with the buses to the target and the channel ends, and trunk nets drawn
# there were routed around them through M5 and M7. The east half therefore runs 5 um below
# the north core edge, where M6 is less than a quarter used. The centre node lies halfway
# between the two lines, so both first runs have the same length.
# The trunk nets carry no non-default rule, because global routing dropped a double
# width and spacing rule here one net at a time and restarted its iterations for each
# (GRT-0273).
# Each first-level run passes a second buffer. The west run would cross the columns at
# the east edges of the store entry and station fences, whose M6 tracks are nearly full
# from y 48 um to the north core edge, and global routing wound it to 279 um of guides
# for a 153 um span, 115 ps against the east run's 68 ps, which left the west registers
# about 55 ps late (run record Thirteenth routed run). Its buffer therefore stands in the
# cells between the pin channels east of the payload macro, 40 um above the south core
# edge, so that its wires cross those columns over the macro, where M6 is less than half
# used. The east run's buffer stands on the east line, east of the request queue fence,
# so that both sides pass the same number of buffers.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set core [$block getCoreArea]
set west_y [expr {([$core yMin] + [$core yMax]) / 2}]
set east_y [expr {[$core yMax] - 5 * $dbu}]
set tap_count 8
set tap_pitch [expr {double([$core dx]) / $tap_count}]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

set waypoints [list \
  [list [expr {219.0 * $dbu}] [expr {[$core yMin] + 40 * $dbu}]] \
  [list [expr {330.0 * $dbu}] $east_y]]

set pin_box [lindex [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set drop [trunk_buffer clk_core_root $trunk_master $pin_x [expr {[$core yMax] - 2 * $dbu}] $root_net]

set root_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set level [list [list $root_x [expr {($west_y + $east_y) / 2}] $drop]]
set span [expr {[$core dx] / 4.0}]
set depth 0
while {2 * [llength $level] < $tap_count} {
  set next {}
  foreach node $level {
    lassign $node x y net
    foreach side {-1 1} {
      set name clk_core_trunk_${depth}_[llength $next]
      set next_x [expr {$x + $side * $span}]
      set next_y [expr {$next_x < $root_x ? $west_y : $east_y}]
      set out [trunk_buffer $name $trunk_master $x $y $net]
      if {$depth == 0} {
        lassign [lindex $waypoints [llength $next]] way_x way_y
        set out [trunk_buffer clk_core_trunk_1_[llength $next] $trunk_master $way_x $way_y $out]
      }
      lappend next [list $next_x $next_y $out]
    }
  }
  set level $next
  set span [expr {$span / 2}]
  incr depth [expr {$depth == 0 ? 2 : 1}]
}

# leaf drivers to the nearest tap
set columns [lrepeat $tap_count {}]
foreach term [$root_net getITerms] {
  if {![$term isInputSignal]} continue
  if {[[$term getInst] getName] eq "clk_core_root"} continue
  lassign [$term getAvgXY] found x y
  set column [expr {int(($x - [$core xMin]) / $tap_pitch)}]
  set column [expr {min(max($column, 0), $tap_count - 1)}]
  lset columns $column [linsert [lindex $columns $column] end [list $term $y]]
}

# tap buffers
# The last trunk buffers drive the taps. A tap net of more than about 160 leaf drivers
# came out of the tree builder a buffer level deeper than the rest, so a larger column
# is split by height into nets of their own, each from a buffer of its own at the node.
set tap_nets {}
set tap_buffers {}
set column 0
foreach node $level {
  lassign $node x y net
  foreach side {-1 1} {
    set terms [lsort -integer -index 1 [lindex $columns $column]]
    set count [expr {max(1, int(ceil([llength $terms] / 160.0)))}]
    set part [expr {int(ceil([llength $terms] / double($count)))}]
    for {set k 0} {$k < $count} {incr k} {
      set tap [trunk_buffer clk_core_tap_[llength $tap_nets] $trunk_master $x $y $net]
      foreach item [lrange $terms [expr {$k * $part}] [expr {($k + 1) * $part - 1}]] {
        set term [lindex $item 0]
        $term disconnect
        $term connect $tap
      }
      lappend tap_nets $tap
      lappend tap_buffers [list [[$tap getFirstOutput] getInst] $x $y]
    }
    puts [format "clk_core tap at %.1f um: %d leaf drivers on %d nets" \
      [expr {($x + $side * $span) / $dbu}] [llength $terms] $count]
    incr column
  }
}

# clock trees below the taps and for clk_ring
# Only the listed nets are built, so the trunk keeps its buffers. Every sink of a tap net
# is a leaf driver of about the same delay, so insertion delay is left out.
set build_nets [list clk_ring]
foreach net $tap_nets {
  lappend build_nets [$net getName]
}
clock_tree_synthesis \
  -clk_nets $build_nets \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -no_insertion_delay \
  -apply_ndr none \
  -dont_use_dummy_load

# equal depth below the taps
# The tree builder gives a tap net two or three buffer levels, depending on the spread of
# its sinks. A net one level deeper than the shallowest loses its root buffer, so that
# every leaf driver sits the same number of buffers below its tap.
proc tree_depth {net} {
  set depth 0
  while {$net ne ""} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match clkbuf_* [[$term getInst] getName]]} {
        set next [[[$term getInst] getFirstOutput] getNet]
        incr depth
        break
      }
    }
    set net $next
  }
  return $depth
}

set depths {}
foreach tap $tap_nets {
  lappend depths [tree_depth $tap]
}
set shallowest [tcl::mathfunc::min {*}$depths]
foreach tap $tap_nets depth $depths {
  if {$depth == $shallowest} continue
  if {$depth > $shallowest + 1} {
    fail "[$tap getName] is $depth levels deep, the shallowest tap net $shallowest"
  }
  set first [$block findInst clkbuf_0_[$tap getName]]
  set net [[$first getFirstOutput] getNet]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $tap
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $net
}
puts "clk_core tap nets: depths $depths, all now $shallowest"

# tap buffers back at their nodes
# The tree builder moves the driver of each net it builds to the middle of the sinks,
# which would make the trunk wires to the taps unequal.
foreach item $tap_buffers {
  lassign $item buffer x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
}

# ring clock leaves beside their registers
# The tree builder puts the ring clock's leaf buffers on its branch points, and two of
# them stood about 100 um from their registers along the ring ports. Their routed wires
# gave 86.7 ps of clock slew at TT at 10 register clock pins against sign-off's 60 ps
# (run record Fourth routed run), and 140 ps at SS on placement estimates here. Each
# leaf buffer therefore moves to the middle of its registers, and a leaf whose registers
# spread wider or taller than ring_leaf_span is first cut at the widest gap along its
# longer side, the far part getting a copy of the leaf buffer fed from the same net, so
# that every register stays the same number of buffers from the pin.
set ring_leaf_span [expr {40 * $dbu}]
proc sink_centre {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc centre_of {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [sink_centre $term] tx ty
    incr x $tx
    incr y $ty
  }
  list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
}
proc split_ring_leaf {net count} {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  if {[llength $sinks] < 2} {
    return $count
  }
  set xs [lmap term $sinks {lindex [sink_centre $term] 0}]
  set ys [lmap term $sinks {lindex [sink_centre $term] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $::ring_leaf_span} {
    lassign [centre_of $sinks] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    return $count
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap term $sinks {list $term [lindex [sink_centre $term] $axis]}]]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lmap item [lrange $sorted 0 [expr {$cut - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $sorted $cut end] {lindex $item 0}]
  set name [$driver getName]_part$count
  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $::block [$net getName]_part$count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach term $high {
    $term disconnect
    $term connect $copy_net
  }
  foreach {inst part} [list $driver $low $copy $high] {
    lassign [centre_of $part] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr count
  set count [split_ring_leaf $net $count]
  return [split_ring_leaf $copy_net $count]
}
set ring_leaves 0
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match clkbuf_*__f_clk_ring [[$output getInst] getName]]} continue
  set ring_leaves [split_ring_leaf $net $ring_leaves]
}
puts "clk_ring: leaf buffers beside their registers, $ring_leaves added where a leaf spanned over [expr {$ring_leaf_span / $dbu}] um"

# legal placement of the tree
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# leaf drivers sized to one arrival
# A leaf driver drives anything from one register to a full group, so the leaf stage
# alone spreads by about 20 ps. A driver whose registers' latest arrival at SS is more
# than 3 ps off the mean of all leaves takes the size that comes nearest, within 65 ps
# of slew at the registers. The sizes of each kind have about the same input
# capacitance, so the tree above keeps its timing.
proc load_timing {pins} {
  set arrival 0.0
  set slew 0.0
  foreach pin $pins {
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $arrival $slew]
}

# A master swap drops the wire estimate of the nets at the cell, so both are estimated
# again before each reading.
proc size_for_arrival {driver pins masters target} {
  set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
  set nets [list [get_nets -of_objects [lindex $pins 0]] \
    [get_nets -of_objects [get_pins [$driver getName]/$input]]]
  set chosen [[$driver getMaster] getName]
  set best ""
  foreach name [concat [list $chosen] $masters] {
    $driver swapMaster [[ord::get_db] findMaster $name]
    foreach net $nets {
      est::estimate_parasitic_net $net
    }
    lassign [load_timing $pins] arrival slew
    set miss [expr {abs($arrival - $target)}]
    if {$best eq ""} {
      set best $miss
      if {$miss <= 3.0} break
    } elseif {$slew <= 65.0 && $miss < $best} {
      set best $miss
      set chosen $name
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $chosen]
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  return $chosen
}

set_propagated_clock [all_clocks]
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set leaves {}
set sum 0.0
foreach driver $leaf_drivers {
  set pins {}
  foreach term [[[$driver getFirstOutput] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  lappend leaves [list $driver $pins]
  set sum [expr {$sum + [lindex [load_timing $pins] 0]}]
}
set target [expr {$sum / [llength $leaves]}]
set arrivals {}
foreach leaf $leaves {
  lassign $leaf driver pins
  set masters [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
  size_for_arrival $driver $pins $masters $target
  lappend arrivals [lindex [load_timing $pins] 0]
}
puts [format "clk_core leaves: %d drivers sized to %.1f ps at ss, registers from %.1f to %.1f ps" \
  [llength $leaves] $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# sram clock pins at their registers' arrival
# The buffer of each macro clock takes the size that brings the pin nearest the mean
# arrival of the registers that drive its address and enables and of those that take
# its read data.
set sram_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
foreach buffer $sram_buffers {
  foreach term [[[$buffer getFirstOutput] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set macro [$term getInst]
    }
  }
  set name [$macro getName]
  set registers [concat \
    [get_fanin -to [get_pins "$name/addr_in* $name/ce_in $name/we_in"] -startpoints_only -only_cells] \
    [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -only_cells]]
  set sum 0.0
  set count 0
  foreach register $registers {
    set clock [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
    if {[llength $clock] == 1} {
      set sum [expr {$sum + [get_property $clock arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "$name has no registers at its address or read data"
  }
  set registers_arrival [expr {$sum / $count}]
  set pin [get_pins $name/clk]
  set chosen [size_for_arrival $buffer $pin $sram_sizes $registers_arrival]
  puts [format "%s: %d registers at %.1f ps, clock %.1f ps through %s" $name $count \
    $registers_arrival [get_property $pin arrival_max_rise] $chosen]
}

# legal placement after sizing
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
report_corner_slack tree

# electrical repair
# The gate copies share their enable and scan enable nets, which now reach loads across
# a tile or more. The functional mode holds scan_en at 0, and repair_design leaves a
# constant net alone, so the case is lifted while those nets get their buffers.
# The case on scan_mode is lifted as well: under it the reset distribution after the
# synchronizers' bypass is constant, and those nets kept up to 939 ps of slew at SS in
# sign-off, which checks every net in both modes (run record Fourth routed run).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# setup repair
repair_timing -setup -repair_tns 100 -max_utilization 70
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
report_corner_slack setup

# The database before hold repair is kept for scripts/hold_classes.tcl.
write_db $build/5_cts_tree.odb

# hold repair
repair_timing -hold -hold_margin 5 -max_utilization 70
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# supplies of the added cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/cts_pdn_$net.rpt
}

write_db $build/5_cts.odb

# timing after the stage
estimate_parasitics -placement
write_report $reports/cts_setup_ss.rpt {report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout}}
write_report $reports/cts_hold_ff.rpt {report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout}}
write_report $reports/cts_hold_ss.rpt {report_checks -path_delay min -scenes ss -group_path_count 5}
write_report $reports/cts_area.rpt report_design_area
report_corner_slack cts
