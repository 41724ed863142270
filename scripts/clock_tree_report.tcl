source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_CHECK_ODB)] ? $::env(GAB_CHECK_ODB) : "$build/5_cts.odb"}]
set insertion_limit 350.0
set skew_limit 80.0

# one session for each corner
# With several corners in one session the clock latencies of the corners mix, so this
# script runs itself again with GAB_CORNER set and collects the results.
if {![info exists ::env(GAB_CORNER)]} {
  set threads [expr {[info exists ::env(GAB_THREADS)] ? $::env(GAB_THREADS) : 2}]
  set failed {}
  foreach corner {SS TT FF} {
    set ::env(GAB_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $threads [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^(clk_core|FAIL|ERROR|Error)} $line]} {
        puts $line
      }
    }
    if {$status} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "FAIL clock tree of clk_core at [join $failed {, }]"
    exit 1
  }
  puts "PASS clock tree of clk_core at SS, TT and FF"
  exit 0
}

set corner $::env(GAB_CORNER)
if {![file exists $odb]} {
  fail "$odb does not exist"
}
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
set_wire_parasitics
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
set skew [expr {$latest - $earliest}]
puts [format "clk_core %s: %d sinks, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
  $corner [llength $sinks] $latest $latest_pin $earliest $earliest_pin $skew]

set failures 0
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
exit [expr {$failures ? 1 : 0}]
