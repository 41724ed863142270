# Hold repair by threshold swaps toward slower flavours
# A cell on a failing hold path at FF goes to the next slower flavour (SLVT to LVT, LVT
# to RVT), which lengthens its delay by a few picoseconds without touching a wire: the
# flavours of a cell share its outline and pin shapes. Of the path's cells those with
# the most setup slack at SS are tried first, and a swap is undone if the setup slack at
# any of the cell's pins falls below keep, or if the worst hold slack through its output
# does not improve: a slower driver also slows its net's transition, and the longer
# hold time that a capture pin then needs can outweigh the later arrival. A launching
# register may be swapped too, which lengthens its clock-to-output delay: on the fifth
# routed run the misses left after extraction were register-to-register paths of one
# or no gate between leaves 50 ps apart, with the gate already RVT. So may the
# capturing register, judged by the slack at the endpoint, since the flavours' hold
# times differ (on that run an RVT capture register took one endpoint from -2.4 to
# +0.6 ps at FF, and another from -2.0 to -2.9). No swap may take the worst hold slack
# at any pin of its cell below the smaller of its old value and the target, nor take
# the transition of a net that the cell drives above 300 ps, since a slower flavour
# drives its net more weakly and the ECO stage's electrical repair comes before the
# swaps. Clock gates, latches, macros,
# ties and the clock tree's cells are left alone, so no clock arrival moves beyond the
# small change of a swapped register's clock pin load. The session's timing must be set
# up (both corners, the mode's SDC, extracted parasitics, which a swap leaves in place);
# the swaps are made through the timer (replace_cell), and the caller writes the list
# of changed masters.

proc slower_flavour {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc hold_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[regexp {^(ICG|DHL|DLL|TIE|FILLER|DECAP|TAP)} [$master getName]]} {
    return 0
  }
  # A launching register may change flavour: its clock pin stays on its leaf net, and
  # only its clock-to-output delay grows. Any other pin on a clock net rules a cell out.
  set register [regexp {^(DFF|SDF)} [$master getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      if {$register && [[$term getMTerm] getName] eq "CLK"} continue
      return 0
    }
  }
  return 1
}

# the worst setup slack at any pin of a cell, in ps
proc cell_setup_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the worst hold slack at any pin of a cell, in ps
proc cell_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the largest transition on the nets that a cell drives, in ps (the slow corner's)
proc cell_out_slew {name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# A swap may not take a net's transition above this, in ps: the limit is 320 ps, and the
# flow's extracted transitions equalled sign-off's on the fifth routed run's database.
set ::hold_swap_slew_limit 300

proc swap_cell {name master_name} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
}

# Repairs hold at the scene ff to target ps of slack; returns the number of swaps kept.
# A filter, if given, is a procedure that takes a database instance and returns 1 for a
# cell that may be swapped.
proc hold_swaps {target keep {label "eco"} {filter ""}} {
  set swaps 0
  set undone 0
  set stuck {}
  for {set round 1} {$round <= 12} {incr round} {
    # The found paths belong to the search and are gone after the next slack query, so
    # each path's endpoint and candidate cells are taken down first.
    set failing {}
    foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[hold_swappable $inst] && ($filter eq "" || [$filter $inst])} {
          lappend cells [list [get_full_name [get_cells -of_objects $pin]] $inst [get_full_name $pin]]
        }
      }
      # the capturing register, judged at the endpoint
      set end_pin [get_property $path endpoint]
      if {![get_property $end_pin is_port]} {
        set inst [[sta::sta_to_db_pin $end_pin] getInst]
        if {[hold_swappable $inst] && ($filter eq "" || [$filter $inst])} {
          lappend cells [list [get_full_name [get_cells -of_objects $end_pin]] $inst [get_full_name $end_pin]]
        }
      }
      lappend failing [list [get_full_name $end_pin] $cells]
    }
    if {[llength $failing] == 0} {
      break
    }
    set changed 0
    set stuck {}
    foreach entry $failing {
      lassign $entry end cells
      if {[get_property [get_pins $end] slack_min] >= $target} {
        continue
      }
      set tries {}
      foreach cell $cells {
        lassign $cell name inst pin
        if {[slower_flavour [[$inst getMaster] getName]] eq ""} continue
        set room [cell_setup_slack $name]
        if {$room >= 2 * $keep} {
          lappend tries [list $room $cell]
        }
      }
      set kept 0
      foreach try [lrange [lsort -real -decreasing -index 0 $tries] 0 3] {
        lassign [lindex $try 1] name inst pin
        set old [[$inst getMaster] getName]
        set before [get_property [get_pins $pin] slack_min]
        set cell_before [cell_hold_slack $name]
        set slew_before [cell_out_slew $name]
        swap_cell $name [slower_flavour $old]
        if {[cell_setup_slack $name] < $keep
            || [get_property [get_pins $pin] slack_min] <= $before + 0.1
            || [cell_hold_slack $name] < min($cell_before, $target)
            || [cell_out_slew $name] > max($slew_before, $::hold_swap_slew_limit)} {
          swap_cell $name $old
          incr undone
          continue
        }
        set kept 1
        break
      }
      if {$kept} {
        incr swaps
        incr changed
      } else {
        dict set stuck $end 1
      }
    }
    report_corner_slack "$label hold swaps round $round ($swaps kept, $undone tried and undone)"
    if {$changed == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -scenes ff -slack_max 0 \
                       -group_path_count 100000 -endpoint_path_count 1]]
  puts "$label: $swaps swaps to a slower flavour for hold, $undone tried and undone, [dict size $stuck] endpoints without a swap in the last round, $left endpoints below 0 ps at ff"
  return $swaps
}

# A cell whose output reaches only scan inputs (SI), directly or through other such cells:
# its delay shows in the shift mode alone, since the functional mode holds scan_en at 0.
proc scan_only {inst {depth 0}} {
  if {$depth > 8} {
    return 0
  }
  set outputs 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    incr outputs
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $term || ![$load isInputSignal]} continue
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[$next getMaster] getName]]} continue
      if {![hold_swappable $next] || ![scan_only $next [expr {$depth + 1}]]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
