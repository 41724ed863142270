source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]

# Clock slew at the typical corner on the extraction of the routed database
# The specification limits the slew at the registers' clock pins to 60 ps at the typical
# corner, while the clock tree stage and the clock balance (flow/clock_balance.tcl) size
# the leaf drivers at SS, where the bound of 65 ps, or a driver's own slew plus 10 ps,
# does not hold every pin under 60 ps at TT: a leaf driver made smaller so that its
# registers arrive later can leave them near the limit. This session therefore reads the
# routed database with the sizes that flow/eco_clock.tcl chose, the TT libraries and the
# extraction of the detailed route, and gives every driver of a register or macro clock
# pin whose slew there reads over clock_slew_target at TT the smallest larger size of its
# kind that brings all its register and macro clock pins under the target, or the size
# that brings them lowest where none does. The clock gates' own clock inputs are left to
# the balance: a larger trunk or tap buffer would undo its sizes, and the limit is the
# registers'. The target keeps 5 ps below the limit for the
# change of the resized drivers' wires when flow/eco_route.tcl routes their nets again.
# Each driver stays where it stands; the sizes are added to 5_3_clock_sizes.txt, which
# flow/eco_route.tcl applies, legalizes and routes like the balance's.

set clock_slew_target 55.0
set clock_slew_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_slew_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

read_db $build/5_2_route.odb
set block [ord::get_db_block]
rename_shared_nets $block "eco clock slew"

# the balance's sizes, in the format of flow/eco_route.tcl
set sizes_file $build/5_3_clock_sizes.txt
set original [dict create]
set file [open $sizes_file]
set lines [split [string trim [read $file]] "\n"]
close $file
foreach line $lines {
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    fail "eco clock slew: unparsed line '$line' of 5_3_clock_sizes.txt"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    fail "eco clock slew: $name is not a $old as 5_3_clock_sizes.txt says"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  dict set original $name $old
}
puts "eco clock slew: [dict size $original] clock cells resized by the clock balance"

# the typical corner's libraries, the sequential ones without the clock gates' arc
# condition as in every other session (kit_lib)
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2\[12\]*]
    if {[llength $found] != 1} {
      fail "eco clock slew: [llength $found] $family $vt libraries at TT"
    }
    read_liberty [kit_lib [lindex $found 0]]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/5_3_route.spef

# the clock pins of registers and macros, by the instance that drives them
proc clock_pin_name {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return clk
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    return CLK
  }
  return ""
}
set driven [dict create]
set pins 0
foreach inst [$block getInsts] {
  set pin_name [clock_pin_name $inst]
  if {$pin_name eq ""} continue
  set term [$inst findITerm $pin_name]
  if {$term eq "NULL"} {
    fail "eco clock slew: [$inst getName] has no pin $pin_name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    fail "eco clock slew: [$inst getName]/$pin_name is not connected"
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    # a clock port drives the net: no cell to size
    dict lappend driven "" [get_pins [$inst getName]/$pin_name]
  } else {
    dict lappend driven [[$output getInst] getName] [get_pins [$inst getName]/$pin_name]
  }
  incr pins
}
puts "eco clock slew: $pins clock pins on [dict size $driven] drivers"

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "eco clock slew: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc slew_summary {what} {
  global driven clock_slew_target
  set worst 0.0
  set worst_pin ""
  set over_target 0
  set over_limit 0
  dict for {driver pins} $driven {
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "eco clock slew: no slew at [get_full_name $pin]"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $clock_slew_target} {
        incr over_target
      }
      if {$slew > 60.0} {
        incr over_limit
      }
    }
  }
  if {$worst < 10.0} {
    fail "eco clock slew: the worst clock pin slew reads $worst, not a figure in ps"
  }
  puts [format "eco clock slew %s: worst %.1f ps at TT (%s), %d pins over %.0f ps, %d over 60 ps" \
    $what $worst $worst_pin $over_target $clock_slew_target $over_limit]
}

slew_summary "before"

# Two rounds, since a larger driver loads the net above it and can raise the slew of
# the other drivers there.
set resized 0
set left {}
set unsized {}
for {set round 1} {$round <= 2} {incr round} {
  set left $unsized
  dict for {driver pins} $driven {
    if {$driver in $unsized} continue
    set worst [worst_slew $pins]
    if {$worst <= $clock_slew_target} continue
    if {$driver eq ""} {
      puts [format "eco clock slew: %d pins on a clock port read %.1f ps, no cell to size" [llength $pins] $worst]
      lappend left $driver
      lappend unsized $driver
      continue
    }
    set inst [$block findInst $driver]
    set before [[$inst getMaster] getName]
    if {[string match ICG* $before]} {
      set sizes $clock_slew_gate_sizes
    } elseif {[string match BUF* $before]} {
      set sizes $clock_slew_buffer_sizes
    } else {
      puts [format "eco clock slew: %s (%s) drives %.1f ps and is neither a buffer nor a clock gate, left as it is" $driver $before $worst]
      lappend left $driver
      lappend unsized $driver
      continue
    }
    set index [lsearch -exact $sizes $before]
    if {$index < 0} {
      puts [format "eco clock slew: %s (%s) drives %.1f ps and has no size in the list, left as it is" $driver $before $worst]
      lappend left $driver
      lappend unsized $driver
      continue
    }
    set best $before
    set best_slew $worst
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set slew [worst_slew $pins]
      if {$slew < $best_slew - 0.5} {
        set best $size
        set best_slew $slew
      }
      if {$slew <= $clock_slew_target} break
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $before} {
      if {![dict exists $original $driver]} {
        dict set original $driver $before
      }
      incr resized
    }
    puts [format "eco clock slew: round %d %s %s to %s, %d pins, %.1f to %.1f ps" \
      $round $driver $before $best [llength $pins] $worst $best_slew]
    if {$best_slew > $clock_slew_target} {
      lappend left $driver
    }
  }
}
slew_summary "after"
puts "eco clock slew: $resized sizes changed, [llength $left] drivers left over $clock_slew_target ps"

# the balance's sizes and these, one line "instance old_master new_master" each
set file [open $sizes_file.new w]
set count 0
foreach name [lsort [dict keys $original]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master eq [dict get $original $name]} continue
  puts $file "$name [dict get $original $name] $master"
  incr count
}
close $file
file rename -force $sizes_file.new $sizes_file
puts "eco clock slew: $count clock cells resized in all, listed in $sizes_file"
