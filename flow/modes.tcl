# Both modes in one session, for the stages that repair hold after the clock tree stage
#
# The functional mode holds scan_en and scan_mode at 0 and cuts hold between the two
# clocks, since they are asynchronous there. In the shift mode the tester drives both
# clocks in phase, so the crossings between the domains have hold checks that the
# functional mode never sees. Repaired in a session of the shift mode alone after the
# clock tree stage (flow/shift_hold.tcl), they held there and lost it later: on the ninth
# routed run the global route stage's electrical repair buffered the long wires behind
# the crossings' drivers, their hold read -43.1 ps at FF after that stage and -60.1 ps in
# sign-off, and no later repair looked at the shift mode (run record Ninth routed run).
# With the shift mode's scenes loaded beside the functional ones, every later
# repair_timing -hold repairs both modes at once.
#
# This OpenSTA keeps the constraints of each mode apart, but set_mode switches only to a
# mode that it creates, and renaming the default mode after its scenes exist leaves them
# without paths. The command mode follows the command scene, so the functional mode is
# named before the corners are defined, and the session moves between the modes by
# sta::set_cmd_scene. The scenes ss and ff stay the functional mode's, under the names that
# every report of the flow uses; ss_shift and ff_shift are the shift mode's, with the same
# libraries. All scenes exist before the wire parasitics are set, since the estimator
# keeps its layer values per scene.

# In place of read_corner_libs
proc read_mode_libs {} {
  set_mode func
  read_corner_libs
  set fast_libs {}
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $::lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_2\[12\]*] {
        lappend fast_libs [kit_lib $lib]
      }
    }
  }
  foreach macro $::macros {
    lappend fast_libs $::build/lib/${macro}_fast.lib
  }
  set_mode shift
  define_scene ss_shift -mode shift -liberty $::slow_libs
  define_scene ff_shift -mode shift -liberty $fast_libs
  sta::set_cmd_scene [sta::find_scene ss]
  if {[lsort [get_modes *]] ne {func shift}} {
    fail "read_mode_libs: modes [get_modes *], not func and shift"
  }
}

# After the functional SDC: the shift mode's constraints, with propagated clocks
proc read_shift_sdc {} {
  sta::set_cmd_scene [sta::find_scene ss_shift]
  if {[sta::cmd_mode_name] ne "shift"} {
    fail "read_shift_sdc: the command mode is [sta::cmd_mode_name], not shift"
  }
  # The SDC helper refuses a second input delay with a reference pin on a port that has
  # one, since OpenSTA cannot replace such a delay. Its record is of the functional
  # mode's delays; the shift mode's delays are a second set, on other clock objects, so
  # the record starts empty for them.
  set ::clock_arrival::referenced {}
  read_sdc $::project/constraints/shift.sdc
  set_propagated_clock [all_clocks]
  sta::set_cmd_scene [sta::find_scene ss]
  if {[sta::cmd_mode_name] ne "func"} {
    fail "read_shift_sdc: the command mode is [sta::cmd_mode_name], not func"
  }
}

# The shift mode's hold wns at FF and SS, for the stage logs
proc report_shift_hold {stage} {
  puts [format "%s: shift mode hold wns %.1f ps, tns %.1f ps at ff; hold wns %.1f ps at ss" \
    $stage \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff_shift] min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ff_shift] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss_shift] min]}]]
}

# Hold uncertainty between the clocks in the shift mode, for the repair sessions
# Their hold slack rests on the difference between the two trees' insertion, which moves
# after routing (-10.9 ps after extraction on the fourth routed run's final database at
# +10.0 ps after the clock tree stage), while their only other check, the functional
# mode's 1,111 ps bound, leaves them room for the buffers. A repair that runs before the
# detailed route gives them 20 ps more than the constraints' 10 ps, as the clock tree
# stage's shift-mode session does, and sets the constraints' value back after.
proc shift_crossing_hold_uncertainty {value} {
  sta::set_cmd_scene [sta::find_scene ss_shift]
  set_clock_uncertainty -hold $value -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_clock_uncertainty -hold $value -from [get_clocks clk_core] -to [get_clocks clk_ring]
  sta::set_cmd_scene [sta::find_scene ss]
}
