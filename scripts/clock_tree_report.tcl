source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_CHECK_ODB)] ? $::env(GAB_CHECK_ODB) : "$build/5_cts.odb"}]
set constraints [expr {[info exists ::env(GAB_CONSTRAINTS)] ? $::env(GAB_CONSTRAINTS) : "$project/constraints"}]
set mode_sdc [dict create func $constraints/func.sdc shift $constraints/shift.sdc]
set insertion_limit 350.0
set skew_limit 80.0
set work $build/clock_tree
file mkdir $work

# one session for each corner and mode
# With several corners in one session the clock latencies of the corners mix, so this
# script runs itself again with GAB_CORNER and GAB_MODE set and collects the results.
if {![info exists ::env(GAB_CORNER)]} {
  if {![file exists $odb]} {
    puts "clock tree: FAIL ($odb does not exist)"
    exit 1
  }

  # clock-path slew limits of each mode, in ps
  # The tightest limit of a mode is applied to both trees, whichever clocks it names.
  set slew_limits [dict create]
  dict for {mode sdc} $mode_sdc {
    if {![file exists $sdc]} {
      puts "clock tree: FAIL ($sdc does not exist)"
      exit 1
    }
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] || ![string match *-clock_path* $arguments]} continue
      if {![regexp {(?:^|\s)(\d+(?:\.\d+)?)\s} "$arguments " -> value]} {
        puts "clock tree: FAIL (no plain value in '$line' of $sdc)"
        exit 1
      }
      if {![dict exists $slew_limits $mode] || $value < [dict get $slew_limits $mode]} {
        dict set slew_limits $mode $value
      }
    }
  }

  # parasitics
  # A routed database is extracted once for all sessions. Otherwise each session
  # estimates from the global route, or from the placement before it.
  read_db $odb
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set rules $platform/rcx_patterns.rules
    if {![file exists $rules]} {
      puts "clock tree: FAIL (no extraction rules $rules)"
      exit 1
    }
    set parasitics $work/gab.spef
    file delete $parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $parasitics
    if {![file exists $parasitics]} {
      puts "clock tree: FAIL (extraction wrote no $parasitics)"
      exit 1
    }
  } elseif {[grt::have_routes]} {
    set parasitics global_routing
  } else {
    set parasitics placement
  }
  puts "clock tree: parasitics from [expr {$routed ? "extraction" : "the $parasitics estimate"}]"

  set threads [expr {[info exists ::env(GAB_THREADS)] ? min($::env(GAB_THREADS), 2) : 2}]
  set ::env(GAB_PARASITICS) $parasitics
  set failed {}
  set insertion 0.0
  set skew 0.0
  set slew 0.0
  foreach corner {SS TT FF} {
    foreach mode {func shift} {
      if {$mode ne "func" && ![dict exists $slew_limits $mode]} continue
      set ::env(GAB_CORNER) $corner
      set ::env(GAB_MODE) $mode
      set ::env(GAB_SLEW_LIMIT) [expr {[dict exists $slew_limits $mode] ? [dict get $slew_limits $mode] : ""}]
      set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $threads [info script] 2>@1} output]
      set measured 0
      foreach line [split $output "\n"] {
        if {[regexp {^result (\S+) (\S+) (\S+)$} $line -> corner_insertion corner_skew corner_slew]} {
          set insertion [expr {max($insertion, $corner_insertion)}]
          set skew [expr {max($skew, $corner_skew)}]
          set slew [expr {max($slew, $corner_slew)}]
          set measured 1
        } elseif {[regexp {^(clk_core|slew|FAIL|ERROR|Error)} $line]} {
          puts $line
        }
      }
      if {$status || !$measured} {
        lappend failed "$corner $mode"
      }
    }
  }

  set figures [format "insertion %.1f ps, skew %.1f ps, limits %.0f and %.0f ps" $insertion $skew $insertion_limit $skew_limit]
  if {[dict size $slew_limits]} {
    append figures [format ", clock slew %.1f ps against %s ps" $slew [join [lsort -real -unique [dict values $slew_limits]] " and "]]
  } else {
    append figures ", no clock-path slew limit in the SDC"
  }
  if {[llength $failed]} {
    puts "clock tree: FAIL at [join $failed {, }] ($figures)"
    exit 1
  }
  puts "clock tree: PASS at SS, TT and FF ($figures)"
  exit 0
}

set corner $::env(GAB_CORNER)
set mode $::env(GAB_MODE)
set slew_limit $::env(GAB_SLEW_LIMIT)
read_db $odb

# libraries of the corner
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2\[12\]*]
    if {[llength $found] != 1} {
      fail "[llength $found] $family $vt libraries for corner $corner"
    }
    lappend libs {*}$found
  }
}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

# tree as built, without the OCV derates
# The derates are margins of the timing checks. The limits apply to the tree's own delay.
set parasitics $::env(GAB_PARASITICS)
set_wire_parasitics
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
unset_timing_derate
set_propagated_clock [all_clocks]
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

set failures 0
set insertion 0.0
set skew 0.0
if {$mode eq "func"} {
  # sinks: registers and sram clock pins
  set sinks {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    fail "clk_core reaches no register at $corner"
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/clk]
    }
  }

  # latency of every sink
  set latest ""
  set earliest ""
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$latest eq ""} {
    fail "no sink of clk_core has a clock arrival at $corner"
  }
  set insertion $latest
  set skew [expr {$latest - $earliest}]
  puts [format "clk_core %s: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
    $corner [llength $sinks] $latest $latest_pin $earliest $earliest_pin $skew]

  if {$unclocked} {
    puts "FAIL $corner: $unclocked sinks have no clk_core arrival"
    incr failures
  }
  if {$latest > $insertion_limit} {
    puts [format "FAIL %s: insertion %.1f ps is over %.0f ps" $corner $latest $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s: skew %.1f ps is over %.0f ps" $corner $skew $skew_limit]
    incr failures
  }
}

# slew at every pin of both trees
# The walk passes buffers, inverters, clock gates and muxes and stops at the clock pins
# of registers and macros.
set worst_slew 0.0
if {$slew_limit ne ""} {
  set tree {}
  set pending [get_nets {clk_core clk_ring}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|HB|ICG|CKINV|MUX)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree $output
          lappend pending [get_nets -of_objects $output]
        }
      }
    }
  }
  set over 0
  set unmeasured 0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      incr unmeasured
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        puts [format "FAIL %s %s: slew %.1f ps at %s is over %s ps" $corner $mode $slew [get_full_name $pin] $slew_limit]
      }
    }
  }
  puts [format "slew %s %s: %d clock tree pins, worst %.1f ps (%s), %d over %s ps" \
    $corner $mode [llength $tree] $worst_slew $worst_pin $over $slew_limit]
  if {$over || $unmeasured} {
    if {$unmeasured} {
      puts "FAIL $corner $mode: no slew at $unmeasured clock tree pins"
    }
    incr failures
  }
}

puts [format "result %.1f %.1f %.1f" $insertion $skew $worst_slew]
exit [expr {$failures ? 1 : 0}]
