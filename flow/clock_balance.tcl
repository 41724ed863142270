# Clock tree balance on the extraction of the routed database
#
# The clock tree stage balances clk_core on placement estimates, whose wires carry the
# layers' average capacitance. Routed and extracted, the tenth routed run's west trunk
# runs through the middle of the band, where the long buses fill M6, and its first run
# carried 17.9 fF of coupling against 7.7 fF for the east one along the north edge, with
# 30 um more of M7: every west tap input arrived about 28 ps after the east ones at SS,
# and the registers' skew read 87.9 ps against 80 (run record Tenth routed run). The
# routed tree is therefore balanced again on the extraction, by size alone, with every
# clock buffer and gate kept where it stands:
#
# - trunk and tap buffers, level by level from the pin: the buffer whose registers
#   arrive latest on average takes a BUFx24 where that makes them earlier, and every
#   other buffer of its level takes the size that brings its registers' mean arrival
#   nearest to that one;
# - leaf drivers (the clock gate copies and leaf buffers): a driver whose earliest
#   register arrives more than clock_balance_goal before the latest register of the
#   tree takes the size that brings it nearest to that bound, and one whose latest
#   register arrives more than the goal after the earliest takes the size that makes it
#   earliest, each within its registers' clock slew limit.
#
# A size counts only if it gains at least 2 ps, so that a cell whose nets would be routed
# again for less stays as it is, and if the slew at the pins that the cell drives stays
# within max(65 ps, the slew with its size before + 10 ps).
# Arrivals are the SS scene's, without the derates, as the clock tree check reads them.

set clock_balance_goal 70.0
set clock_balance_trunk_sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_balance_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_balance_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL}

# register and macro clock pins below a clock cell, through buffers and gates
proc clock_sinks_below {inst} {
  set pins {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set sink [$term getInst]
      set master [$sink getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend pins [get_pins [$sink getName]/clk]
      } elseif {[string match ICG* $name]} {
        if {[[$term getMTerm] getName] eq "CLK"} {
          lappend nets [[$sink findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        lappend pins [get_pins [$sink getName]/[[$term getMTerm] getName]]
      } elseif {[string match BUF* $name]} {
        lappend nets [[$sink getFirstOutput] getNet]
      } else {
        fail "clock balance: [$sink getName] ($name) on the clock tree is neither buffer, gate nor sink"
      }
    }
  }
  return $pins
}

# mean, earliest and latest arrival of pins
proc clock_arrivals {pins} {
  set sum 0.0
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "clock balance: [get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + $arrival}]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  list [expr {$sum / [llength $pins]}] $low $high
}

proc clock_driven_slew {inst} {
  set worst 0.0
  foreach term [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Tries each size on inst and keeps the one with the lowest cost, among those within
# the slew limit; cost is a script that returns a number. Returns the kept size.
proc clock_size_by {inst sizes cost} {
  set before [[$inst getMaster] getName]
  set limit [expr {max(65.0, [clock_driven_slew $inst] + 10.0)}]
  set best $before
  set best_cost [uplevel 1 $cost]
  foreach size $sizes {
    if {$size eq $before} continue
    clock_swap $inst $size
    if {[clock_driven_slew $inst] > $limit} continue
    set value [uplevel 1 $cost]
    if {$value < $best_cost - 2.0} {
      set best $size
      set best_cost $value
    }
  }
  clock_swap $inst $best
  return $best
}

proc clock_balance_report {what pins} {
  lassign [clock_arrivals $pins] mean low high
  puts [format "clock balance %s: %d sinks, mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $what [llength $pins] $mean $low $high [expr {$high - $low}]]
  list $low $high
}

proc balance_clock_tree {} {
  global clock_balance_goal clock_balance_trunk_sizes clock_balance_gate_sizes clock_balance_buffer_sizes
  set block [ord::get_db_block]
  unset_timing_derate
  set root [$block findInst clk_core_root]
  if {$root eq "NULL"} {
    fail "clock balance: no clk_core_root"
  }
  set all [clock_sinks_below $root]
  clock_balance_report "before" $all

  # trunk and tap buffers, level by level
  set levels [list {} {} {} {}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_core_trunk_(\d+)_\d+$} $name -> depth]} {
      if {$depth > 2} {
        fail "clock balance: trunk level $depth is not known"
      }
      lset levels $depth [concat [lindex $levels $depth] [list $inst]]
    } elseif {[regexp {^clk_core_tap_\d+$} $name]} {
      lset levels 3 [concat [lindex $levels 3] [list $inst]]
    }
  }
  set changed 0
  foreach level $levels {
    set means {}
    foreach inst $level {
      set pins [clock_sinks_below $inst]
      lappend means [list $inst $pins [lindex [clock_arrivals $pins] 0]]
    }
    lassign [lindex [lsort -real -index 2 $means] end] latest latest_pins
    set before [[$latest getMaster] getName]
    if {[clock_size_by $latest $clock_balance_trunk_sizes {lindex [clock_arrivals $latest_pins] 0}] ne $before} {
      incr changed
    }
    set target [lindex [clock_arrivals $latest_pins] 0]
    foreach item $means {
      lassign $item inst pins
      if {$inst eq $latest} continue
      set before [[$inst getMaster] getName]
      if {[clock_size_by $inst $clock_balance_trunk_sizes \
             {expr {abs([lindex [clock_arrivals $pins] 0] - $target)}}] ne $before} {
        incr changed
      }
    }
  }
  lassign [clock_balance_report "trunk and taps sized ($changed changed)" $all] low high

  # leaf drivers at either end
  set leaves [dict create]
  foreach pin $all {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] || [string match clk_core_leaf_* [$inst getName]]} {
        dict lappend leaves $inst $pin
      }
    }
  }
  set early 0
  set late 0
  set bound [expr {$high - $clock_balance_goal}]
  dict for {inst pins} $leaves {
    lassign [clock_arrivals $pins] mean leaf_low leaf_high
    if {$leaf_low >= $bound} continue
    set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $clock_balance_gate_sizes : $clock_balance_buffer_sizes}]
    set before [[$inst getMaster] getName]
    set size [clock_size_by $inst $sizes {
      lassign [clock_arrivals $pins] m l h
      expr {$h > $high ? 1e6 : abs($l - $bound)}
    }]
    if {$size ne $before} {
      incr early
    }
  }
  lassign [clock_arrivals $all] mean low high
  set bound [expr {$low + $clock_balance_goal}]
  dict for {inst pins} $leaves {
    lassign [clock_arrivals $pins] mean leaf_low leaf_high
    if {$leaf_high <= $bound} continue
    set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $clock_balance_gate_sizes : $clock_balance_buffer_sizes}]
    set before [[$inst getMaster] getName]
    if {[clock_size_by $inst $sizes {lindex [clock_arrivals $pins] 2}] ne $before} {
      incr late
    }
  }
  clock_balance_report "leaves sized ($early early and $late late changed)" $all
}
