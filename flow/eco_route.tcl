source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Electrical and hold repair on the routed database, with the changed nets routed again
# After detailed routing, the fifth routed run kept 49 pins over the 320 ps slew limit at
# SS (an INVx1 on a long wire to an output buffer read 411 ps) and a hold miss of -2.0 ps
# at FF on a scan input fed straight from a register's output, which no threshold swap
# could mend (run record Fifth routed run). Both need cells that the router must reach.
# This session times the routed database on its extraction (flow/eco_extract.tcl),
# repairs slew and capacitance with 10 % of margin and hold in both modes to 3 ps, legalizes only the new and resized cells, takes the wires off every net whose
# pins changed or moved, and gives those nets guides by an incremental global route;
# flow/eco_route_drt.tcl then runs the detailed router on the whole database with the
# other nets' wires in place. The threshold swaps of flow/eco.tcl and flow/eco_hold.tcl
# follow on this database's extraction, so that setup lost here to buffers on critical
# nets is won back.

set start [clock seconds]
proc elapsed {what} {
  puts [format "eco route: %s after %d s" $what [expr {[clock seconds] - $::start}]]
}

# Two passes
# The first pass starts from the detailed route. The clock cells that flow/eco_clock.tcl
# resized have their nets routed anew, and on the tenth routed run's database the new
# routes moved the clock arrivals by 2 to 12 ps after this stage's hold repair had been
# timed against the old ones: its route and extraction read hold at -1.5 ps at FF in the
# functional mode and -6.8 ps in the shift mode, which the ECO stage's threshold swaps
# could not mend. The second pass repeats the electrical and hold repair on the
# extraction of the first pass's route (5_3_route_1.odb), with the clock as routed, and
# resizes no clock cell.
set pass [expr {[info exists ::env(GAB_ECO_PASS)] ? $::env(GAB_ECO_PASS) : 1}]
if {$pass ni {1 2}} {
  fail "eco route: pass $pass is neither 1 nor 2"
}
read_db $build/[dict get {1 5_2_route.odb 2 5_3_route_1.odb} $pass]
set block [ord::get_db_block]
rename_shared_nets $block "eco route"
set reports $build/reports
file mkdir $reports

# clock cells resized by flow/eco_clock.tcl and flow/eco_clock_slew.tcl, which count
# below as resized cells of this stage: they are legalized, and the nets at their pins
# are routed again
set clock_sizes [dict create]
set lines {}
if {$pass == 1} {
  set file [open $build/5_3_clock_sizes.txt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
}
# Instance names keep their escapes (u_rsi.g_entry\[1\]...), so a line is split at its
# blanks and not read as a Tcl list, which would drop the backslashes: read as a list,
# the first gated leaf driver that the balance resized was not found by its name.
foreach line $lines {
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    fail "eco route: unparsed line '$line' of 5_3_clock_sizes.txt"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    fail "eco route: $name is not a $old as 5_3_clock_sizes.txt says"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  dict set clock_sizes $name $old
}
puts "eco route: pass $pass, [dict size $clock_sizes] clock cells resized by the clock balance and the clock slew repair"

# parasitics from flow/eco_extract.tcl, before and after the constraints, as in
# flow/eco.tcl
# flow/eco.tcl, with the shift mode's scenes beside the functional ones (flow/modes.tcl)
read_mode_libs
set_wire_parasitics
foreach scene {ss ff ss_shift ff_shift} {
  read_spef -corner $scene $build/5_3_route.spef
}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
read_shift_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach scene {ss ff ss_shift ff_shift} {
  read_spef -corner $scene $build/5_3_route.spef
}
report_corner_slack "eco route extracted"
report_shift_hold "eco route extracted"
write_report $reports/eco_route_slew_before.rpt {report_check_types -max_slew -max_capacitance -scenes ss -violators}
elapsed "timing"

# the netlist and placement before repair
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set old_master [dict create]
set old_location [dict create]
foreach inst [$block getInsts] {
  dict set old_master [$inst getName] [[$inst getMaster] getName]
  dict set old_location [$inst getName] [$inst getLocation]
}
dict for {name old} $clock_sizes {
  dict set old_master $name $old
}
set old_pins [dict create]
foreach net [$block getNets] {
  dict set old_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# Nets on paths with less than 20 ps of setup slack at SS are kept out of the repair
# unless a pin of theirs is within 3 % of the 320 ps slew limit. Repair times its new
# nets without wires, and on the first try of this stage it put two buffers into the
# tags' tick broadcast for the 10 % margin alone, which read -76.6 ps here and
# -117.6 ps once routed and extracted, where the path had been at -62.3 ps (run record
# Sixth routed run).
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
# The found paths are gone after the next timing query, so the driving pins are named
# first.
set drivers [dict create]
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 20 \
                -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin in {"" NULL} || [get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    dict set drivers [get_full_name $pin] 1
  }
}
set critical_nets [dict create]
foreach name [dict keys $drivers] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne ""} {
    dict set critical_nets [get_full_name $net] 1
  }
}
set protected {}
foreach name [dict keys $critical_nets] {
  set net [get_nets $name]
  if {[net_slew $net] < 0.97 * 320} {
    lappend protected $net
  }
}
set_dont_touch $protected
puts "eco route: [llength $protected] of [dict size $critical_nets] nets on paths under 20 ps of setup slack kept out of electrical repair"

# slew and capacitance in both modes' sense: sign-off checks every net in both, so the
# case on scan_en and scan_mode is lifted while repair runs (as at global route)
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $protected
write_report $reports/eco_route_slew_after.rpt {report_check_types -max_slew -max_capacitance -scenes ss -violators}
report_corner_slack "eco route electrical repair"
report_shift_hold "eco route electrical repair"

# A net whose pins the electrical repair changed keeps the extraction of its whole old
# wire, though it now ends at the first new buffer, and the new nets have no wires. On
# the ninth routed run's database a crossing's INVx1 so drove 16.97 fF of its old wire
# in this session (86.4 ps at FF, shift-mode hold +4.6 ps) and 1.22 fF once routed
# (34.0 ps, -35.3 ps), so hold repair here passed it by. Those nets are renamed, all nets
# get placement estimates, and the extraction is read again, so that it annotates only
# the nets that it still describes.
set stale 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] eq [net_pins $net]} continue
  set new ${name}_eco
  set count 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new ${name}_eco[incr count]
  }
  if {![$net rename $new]} {
    fail "eco route: net $name could not be renamed"
  }
  incr stale
}
puts "eco route: $stale nets changed by electrical repair renamed off the extraction"
estimate_parasitics -placement
foreach scene {ss ff ss_shift ff_shift} {
  read_spef -corner $scene $build/5_3_route.spef
}
report_corner_slack "eco route changed nets estimated"
report_shift_hold "eco route changed nets estimated"

# hold in both modes, keeping 20 ps of setup slack where a hold buffer goes
repair_timing -hold -hold_margin 3 -setup_margin 20 -max_utilization 70
report_corner_slack "eco route hold repair"
report_shift_hold "eco route hold repair"
elapsed "repair"

# Only new and resized cells move: every other placed cell is locked while the
# legalizer runs.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_master $name] && [dict get $old_master $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco route: $changed new or resized cells legalized"

# the wires of every net whose pins changed or whose cells moved or changed master
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set dirty [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set inst_name [$inst getName]
      if {[dict get $old_master $inst_name] ne [[$inst getMaster] getName]
          || [dict get $old_location $inst_name] ne [$inst getLocation]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco route: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
elapsed "global route"
# The supply pins of the new cells are connected after detailed routing, as on the
# database on which this stage was tried.
write_db $build/5_3_route_grt.odb
