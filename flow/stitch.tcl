source [file join [file dirname [info script]] common.tcl]

load_stage 4_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

set core_chains 30
set ring_chain 30
set chain_limit 1000

# clock domain of a register
# Before the tree the clock pin is reached from the port through clock gates and
# buffers only.
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan registers by domain
# A synchronizer's first stage is kept directly ahead of its own second stage, so the
# chain adds no second load to the metastable output and never begins or ends on it.
set units [dict create clk_core {} clk_ring {}]
set second_stages [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match *sync_stage_0* $name]} continue
  set second_name ""
  foreach stage {sync_stage_1 q} {
    set candidate [string map [list sync_stage_0 $stage] $name]
    if {[$block findInst $candidate] ne "NULL"} {
      set second_name $candidate
      break
    }
  }
  if {$second_name eq ""} {
    fail "no second stage for $name"
  }
  dict set second_stages $name $second_name
  dict set second_stages $second_name ""
}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  set name [$inst getName]
  set members [list $inst]
  if {[dict exists $second_stages $name]} {
    set second_name [dict get $second_stages $name]
    if {$second_name eq ""} continue
    lappend members [$block findInst $second_name]
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $domain]} {
    fail "scan register $name has no clock root ($domain)"
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $members]
}

# placement order
# The core registers are cut into slices across the strip by x, each one chain, and each
# slice is walked in 5 um rows that alternate in direction.
proc snake {list} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach unit $list {
    dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

proc unit_flops {list} {
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

set core [lsort -integer -index 0 [dict get $units clk_core]]
set core_total [unit_flops $core]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set goal [expr {($core_total * ($chain + 1)) / $core_chains}]
  set end $start
  set count [unit_flops [lrange $core 0 [expr {$start - 1}]]]
  while {$end < [llength $core] && $count < $goal} {
    incr count [llength [lindex $core $end 2]]
    incr end
  }
  lappend chains [list $chain clk_core [snake [lrange $core $start [expr {$end - 1}]]]]
  set start $end
}
lappend chains [list $ring_chain clk_ring [snake [dict get $units clk_ring]]]

# a chain may not begin on a first stage
proc leading_first_stage {order} {
  set members [lindex $order 0 2]
  return [expr {[llength $members] == 2}]
}

# stitching
# SDFH has only QN, so every register inverts the shifted data. An odd chain ends in an
# inverter, and the output is ANDed with scan_en so that scan_out stays 0 in functional
# operation.
set scan_enable [$block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set file [open $build/scan_chains.txt w]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-s" chain domain length "first and last register"]
set stitched 0
set tie_nets {}
foreach entry $chains {
  lassign $entry chain domain order
  # The first single register of the chain moves to its head. Swapping the first two
  # units alone left chain 30 beginning on a first stage on the routability-driven
  # placement of the thirteenth routed run, where the ring chain's first two units
  # were both synchronizer pairs.
  if {[leading_first_stage $order]} {
    set single -1
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[llength [lindex $order $index 2]] == 1} {
        set single $index
        break
      }
    }
    if {$single < 0} {
      fail "chain $chain holds only synchronizer pairs"
    }
    set order [linsert [lreplace $order $single $single] 0 [lindex $order $single]]
  }
  set registers {}
  foreach unit $order {
    lappend registers {*}[lindex $unit 2]
  }
  set length [llength $registers]
  if {$length == 0 || $length > $chain_limit} {
    fail "chain $chain has $length registers"
  }
  set input_net [$block findNet "scan_in\[$chain\]"]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $input_net
  }
  set previous $input_net
  foreach inst $registers {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr stitched
  }

  # output gate
  set output_bterm [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_bterm getNet]
  foreach term [$output_net getITerms] {
    set buffer [$term getInst]
    lappend tie_nets [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
  }
  lassign [[lindex $registers end] getLocation] x y
  set invert [expr {$length % 2}]
  if {$invert} {
    set inverter [odb::dbInst_create $block $inverter_master scan_out_invert_$chain]
    set inverted [odb::dbNet_create $block scan_out_inverted_$chain]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set previous $inverted
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $file "$chain $domain $length $invert"
  puts $report [format "%-6d %-9s %7d  %s .. %s" $chain $domain $length \
    [[lindex $registers 0] getName] [[lindex $registers end] getName]]
}
close $file
close $report

# the tie cell that held scan_out low
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[$net getFirstOutput] getInst]
    puts "stitch: removed [$tie getName] ([[$tie getMaster] getName])"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "stitch: $stitched of $flops scan registers in [llength $chains] chains"
if {$stitched != $flops} {
  fail "[expr {$flops - $stitched}] scan registers left out of the chains"
}

# legal placement of the output gates
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {30 60}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
write_db $build/4_2_stitch.odb
