source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_CHECK_ODB)] ? $::env(GAB_CHECK_ODB) : "$build/5_cts_tree.odb"}]
set reports $build/reports
file mkdir $reports
if {![file exists $odb]} {
  fail "hold classes: $odb does not exist"
}
read_db $odb

# fast corner alone
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_2\[12\]*]
    if {[llength $found] != 1} {
      fail "hold classes: [llength $found] $family $vt libraries at FF"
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

set_wire_parasitics
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# classes of the failing endpoints
# A path is a port path if either end is a port, a macro path if either end is a macro
# pin, and otherwise is sorted by its capture pin and by whether both registers hang on
# one leaf net of the tree.
set classes {port macro scan gate_enable one_leaf across_branches}
foreach class $classes {
  dict set count $class 0
  dict set worst $class 0.0
  dict set total $class 0.0
}
proc clock_net {inst} {
  foreach name {CLK clk} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    set class port
  } else {
    set launch [[sta::sta_to_db_pin $start] getInst]
    set capture [sta::sta_to_db_pin $end]
    set register [$capture getInst]
    if {[[$launch getMaster] isBlock] || [[$register getMaster] isBlock]} {
      set class macro
    } elseif {[[$capture getMTerm] getName] eq "SI"} {
      set class scan
    } elseif {[string match ICG* [[$register getMaster] getName]]} {
      set class gate_enable
    } elseif {[clock_net $launch] eq [clock_net $register]} {
      set class one_leaf
    } else {
      set class across_branches
    }
  }
  dict incr count $class
  dict set worst $class [expr {min([dict get $worst $class], $slack)}]
  dict set total $class [expr {[dict get $total $class] + $slack}]
}

set report $reports/hold_classes_[file rootname [file tail $odb]].rpt
set file [open $report w]
set header [format "%-16s %9s %10s %10s" class endpoints "worst ps" "total ns"]
puts $file "failing hold endpoints at FF in [file tail $odb]"
puts $file $header
puts $header
foreach class $classes {
  set line [format "%-16s %9d %10.1f %10.2f" $class [dict get $count $class] \
    [dict get $worst $class] [expr {[dict get $total $class] / 1000.0}]]
  puts $file $line
  puts $line
}
puts $file [format "%-16s %9d" all [llength $paths]]
close $file
puts "hold classes: [llength $paths] failing endpoints at FF, written to $report"
