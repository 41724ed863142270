source [file join [file dirname [info script]] .. flow common.tcl]

set view $::env(GAB_VIEW)
set views $::env(GAB_VIEWS)
set corner [expr {[info exists ::env(GAB_CORNER)] ? $::env(GAB_CORNER) : "ss"}]
set odb [expr {[info exists ::env(GAB_VIEWS_ODB)] ? $::env(GAB_VIEWS_ODB) : "$build/6_final.odb"}]
if {![file exists $odb]} {
  fail "$odb does not exist"
}
file mkdir $views
read_db $odb

# libraries of one corner
# Each view is written in a session of its own corner, because with both corners loaded
# the fast view takes the slow clock-to-output times.
proc read_libs {corner} {
  if {$corner eq "ss"} {
    read_slow_libs
    return
  }
  if {$corner ne "ff"} {
    fail "unknown corner $corner"
  }
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $::lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_2\[12\]*] {
        read_liberty $lib
      }
    }
  }
  foreach macro $::macros {
    read_liberty $::lib_dir/$macro.lib
  }
}

# functional constraints for the timing model
# The clock ports lose their driving cell, which the model would otherwise count into
# every arc (about 25 ps), so that the top level sees the clock as it drives it.
proc model_constraints {path} {
  set file [open $::project/constraints/func.sdc]
  set text [read $file]
  close $file
  if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
    fail "constraints/func.sdc has no set_driving_cell on all_inputs"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

switch -- $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views/gab.lef
  }
  spef {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file delete -force $views/gab_$corner.spef
    write_spef $views/gab_$corner.spef
    if {![file exists $views/gab_$corner.spef]} {
      fail "no parasitics extracted from $odb"
    }
  }
  lib {
    read_libs $corner
    model_constraints $build/views_func.sdc

    # The SDC measures the clock arrival with the extracted wires, and a load that it sets
    # is timed right only once the SPEF is read again.
    read_spef $views/gab_$corner.spef
    set ::clock_tree_built 1
    read_sdc $build/views_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/gab_$corner.spef
    write_timing_model -library_name gab_$corner -cell_name gab $views/gab_$corner.lib
  }
  sdc {
    set mode $::env(GAB_MODE)
    read_libs ss
    read_spef $views/gab_ss.spef
    set ::clock_tree_built 1
    read_sdc $project/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/gab_$mode.sdc
  }
  default {
    fail "unknown view $view"
  }
}
