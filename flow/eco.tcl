source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] hold_swaps.tcl]

# ECO on the routed database: threshold swaps
# Setup misses left after detailed routing and the electrical and hold repair of
# flow/eco_route.tcl are repaired against extracted parasitics by threshold-voltage
# swaps alone. The three flavours of a cell share its outline and its pin shapes, so the
# routing stays as it is and only the implant layers change. Sizing and buffering for
# setup would need the router again, and on the second routed run's database an
# incremental global route over 18,940 touched nets had not ended after 90 minutes (run
# record Third routed run); flow/eco_route.tcl therefore changes only the few hundred
# nets that slew and hold need. Hold left at FF after extraction is repaired by swaps
# toward slower flavours in sessions of their own, one a mode (flow/eco_hold.tcl).
# Slew left over the limit after the routing of the ECO is repaired here too, by swaps
# of the net's driver toward faster flavours (see below).
# The repair only decides the swaps. Made through the resizer on a routed database, they
# also took the wires off every net at a swapped cell (749 nets open at 255 swaps on the
# third routed run, found by sign-off's lvs and parasitics checks), so this session writes
# the list and no database, and flow/eco_apply.tcl makes the swaps on the routed database
# with the database's own master swap, which keeps the wires.

read_db $build/5_3_route.odb
set block [ord::get_db_block]
# Net names that an instance also has were changed by flow/eco_route.tcl already; the
# check stays, since the extracted SPEF would lose such a net's wires.
rename_shared_nets $block eco
set reports $build/reports
file mkdir $reports

read_corner_libs
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef

# The parasitics come before the constraints, as in sign-off: the port budgets are set
# against the mean clock arrival of the registers (at_mean_arrival), which the SDC reads
# from the timer. Read with the constraints first, the budgets took the arrivals without
# wires, and a hold path from cpu_wdata[82] read +4.6 ps here and -0.3 ps in sign-off,
# whose reference register arrived 4.9 ps earlier (run record Sixth routed run). The
# parasitics are read again after the constraints, since the timer keeps the reduced
# models that the arrival queries made before the SDC's loads were set.
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
report_corner_slack "eco extracted"
write_report $reports/eco_before.rpt {report_checks -path_delay min_max -scenes {ss ff} -group_path_count 10 -format end}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# A master swap marks its nets for the global router, which crashes unless its
# incremental mode is open. The mode is never closed, since no net is routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100

read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
report_corner_slack "eco repaired"

# Slew by threshold swaps toward faster flavours
# The electrical repair of flow/eco_route.tcl times the nets it makes without wires, and
# on the sixth routed run six pins kept more than the 320 ps limit at SS once those nets
# were routed and extracted (369 ps at the input of a buffer that the repair had added;
# run record Sixth routed run). Sizing or buffering would need the router again; a faster
# flavour of the net's driver keeps its outline and pins, and drives the same wires
# harder. Every pin over 300 ps at SS (the hold swaps' bound) gets its net's driver
# swapped one flavour faster (RVT to LVT, LVT to SLVT), again while it stays over, and a
# swap is undone unless the net's worst transition falls, or if the worst hold slack at
# a pin of the cell falls below the smaller of its old value and 3 ps at FF, its worst
# setup slack at SS falls, or a net that drives the cell rises above the larger of its
# old transition and 300 ps (the faster flavours' inputs are larger). The swaps are
# judged with the case on scan_en and scan_mode lifted, as sign-off checks transitions in
# both modes and the scan inputs' hold then counts too; clock-tree cells, clock gates,
# latches, ties and macros are left alone, as in the hold swaps.
proc faster_flavour {master_name} {
  if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# every cell pin over limit ps of slew, as {pin slew}; a design whose worst pin reads under
# 10 stops the session, since its slews would not be in ps
proc slew_pins {limit} {
  set found {}
  set worst 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  if {$worst < 10} {
    fail "eco slew: the worst slew of any pin reads $worst, not a figure in ps"
  }
  return $found
}

# the worst transition at the pins of a net, in ps
proc net_worst_slew {net_name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# the worst transition on the nets that drive a cell's inputs, in ps
proc cell_in_slew {name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [net_worst_slew [get_full_name $net]]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set slew_limit $::hold_swap_slew_limit
unset_case_analysis [get_ports {scan_en scan_mode}]
set over [slew_pins $slew_limit]
puts "eco slew: [llength $over] pins over $slew_limit ps at ss before the slew swaps"
foreach entry $over {
  puts "eco slew:   [lindex $entry 0] [format %.1f [lindex $entry 1]] ps"
}
# the nets and their drivers, named before any swap
set slew_nets [dict create]
foreach entry $over {
  set net [get_nets -quiet -of_objects [get_pins [lindex $entry 0]]]
  if {$net eq ""} {
    fail "eco slew: no net at [lindex $entry 0]"
  }
  dict set slew_nets [get_full_name $net] 1
}
set slew_swaps 0
set slew_undone 0
set slew_left {}
foreach net_name [dict keys $slew_nets] {
  set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "eco slew: $net_name has [llength $drivers] driving cell pins, left alone"
    lappend slew_left $net_name
    continue
  }
  set driver [get_full_name [lindex $drivers 0]]
  set inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
  set name [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
  if {![hold_swappable $inst]} {
    puts "eco slew: $net_name is driven by $driver ([[$inst getMaster] getName]), which is not swapped"
    lappend slew_left $net_name
    continue
  }
  while {[net_worst_slew $net_name] > $slew_limit} {
    set old [[$inst getMaster] getName]
    set faster [faster_flavour $old]
    if {$faster eq ""} {
      puts [format "eco slew: %s is driven by %s (%s), which has no faster flavour" \
              $net_name $driver $old]
      break
    }
    set slew_before [net_worst_slew $net_name]
    set in_before [cell_in_slew $name]
    set setup_before [cell_setup_slack $name]
    set hold_before [cell_hold_slack $name]
    swap_cell $name $faster
    set slew_after [net_worst_slew $net_name]
    set in_after [cell_in_slew $name]
    set setup_after [cell_setup_slack $name]
    set hold_after [cell_hold_slack $name]
    set verdict kept
    if {$slew_after >= $slew_before - 0.1
        || $hold_after < min($hold_before, 3.0)
        || $setup_after < $setup_before - 0.1
        || $in_after > max($in_before, $slew_limit)} {
      swap_cell $name $old
      incr slew_undone
      set verdict undone
    } else {
      incr slew_swaps
    }
    puts [format "eco slew: %s %s to %s %s: slew %.1f to %.1f ps, input slew %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $name $old $faster $verdict $slew_before $slew_after $in_before $in_after \
            $setup_before $setup_after $hold_before $hold_after]
    if {$verdict eq "undone"} {
      break
    }
  }
  if {[net_worst_slew $net_name] > $slew_limit} {
    lappend slew_left $net_name
  }
}
set over [slew_pins $slew_limit]
set over_limit 0
foreach entry $over {
  puts "eco slew:   left [lindex $entry 0] [format %.1f [lindex $entry 1]] ps"
  if {[lindex $entry 1] > 320} {
    incr over_limit
  }
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "eco slew: $slew_swaps swaps to a faster flavour, $slew_undone tried and undone, [llength $slew_left] nets left over $slew_limit ps; [llength $over] pins over $slew_limit ps and $over_limit over 320 ps at ss"

# every change must be a swap between flavours of one cell
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    fail "ECO added $name"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {} new_cell
  if {$old_cell ne $new_cell || [$old getWidth] != [$new getWidth]} {
    fail "ECO changed $name from [$old getName] to [$new getName]"
  }
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
  fail "ECO removed cells"
}
puts "eco: $swapped cells swapped to another threshold flavour"

report_corner_slack "eco slew repaired"
write_report $reports/eco_after.rpt {report_checks -path_delay min_max -scenes {ss ff} -group_path_count 10 -format end}
write_report $reports/eco_slew_after.rpt {report_check_types -max_slew -max_capacitance -scenes ss -violators}

# the swaps, for flow/eco_apply.tcl
set file [open $build/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if {$old ne [$inst getMaster]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
