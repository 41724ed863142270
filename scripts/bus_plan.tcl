source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_BUS_ODB)] ? $::env(GAB_BUS_ODB) : "$build/6_final.odb"}]
set plan [expr {[info exists ::env(GAB_BUS_PLAN)] ? $::env(GAB_BUS_PLAN) : "$project/doc/plan.rst"}]
set placement_only [expr {[info exists ::env(GAB_BUS_PLACEMENT_ONLY)] && $::env(GAB_BUS_PLACEMENT_ONLY)}]
set report_file [expr {[info exists ::env(GAB_BUS_REPORT)] ? $::env(GAB_BUS_REPORT) : "$build/reports/bus_plan.rpt"}]
set failures 0
set not_run 0
set lines {}

set results [dict create]

proc result {status kind bus text} {
  set line [format "%-7s %-9s %-14s %s" $status $kind $bus $text]
  puts $line
  lappend ::lines $line
  dict incr ::results $kind
  if {$status eq "FAIL"} {
    incr ::failures
  } elseif {$status eq "NOT RUN"} {
    incr ::not_run
  }
}

# plan tables
# The Bus plan section of the plan holds simple tables, told apart by their headers.
# A row whose first column is empty continues the row above. Text that runs across a
# column boundary would be split wrongly, so it stops the check.
proc read_tables {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  set file [open $path]
  set text [split [read $file] "\n"]
  close $file

  set start -1
  for {set i 0} {$i < [llength $text] - 1} {incr i} {
    if {[string trim [lindex $text $i]] eq "Bus plan" && [regexp {^-+$} [lindex $text [expr {$i + 1}]]]} {
      set start [expr {$i + 2}]
      break
    }
  }
  if {$start < 0} {
    fail "$path has no Bus plan section"
  }
  set end [llength $text]
  for {set i $start} {$i < [llength $text] - 1} {incr i} {
    if {[regexp {^-+$} [lindex $text [expr {$i + 1}]]] && [string trim [lindex $text $i]] ne ""} {
      set end $i
      break
    }
  }

  set tables {}
  set i $start
  while {$i < $end} {
    set border [lindex $text $i]
    if {![regexp {^=+( +=+)+ *$} $border]} {
      incr i
      continue
    }
    set columns {}
    foreach match [regexp -all -inline -indices {=+} $border] {
      lappend columns [lindex $match 0]
    }
    set rows {}
    set borders 1
    incr i
    while {$i < $end && $borders < 3} {
      set line [lindex $text $i]
      incr i
      if {[regexp {^=+( +=+)+ *$} $line]} {
        incr borders
        continue
      }
      if {[string trim $line] eq ""} continue
      foreach column [lrange $columns 1 end] {
        if {[string length $line] >= $column && [string index $line [expr {$column - 1}]] ne " "} {
          fail "plan line $i runs across a column boundary: [string trim $line]"
        }
      }
      set cells {}
      for {set c 0} {$c < [llength $columns]} {incr c} {
        set from [lindex $columns $c]
        set to [expr {$c + 1 < [llength $columns] ? [lindex $columns [expr {$c + 1}]] - 1 : "end"}]
        lappend cells [string trim [string range $line $from $to]]
      }
      if {[lindex $cells 0] eq "" && [llength $rows]} {
        set last [lindex $rows end]
        set merged {}
        foreach old $last new $cells {
          lappend merged [string trim "$old $new"]
        }
        lset rows end $merged
      } else {
        lappend rows $cells
      }
    }
    if {$borders < 3} {
      fail "plan table ending at line $i is not closed"
    }
    lappend tables $rows
  }
  return $tables
}

proc range_of {text} {
  if {![regexp {^([0-9]+\.?[0-9]*) to ([0-9]+\.?[0-9]*)$} $text -> low high] || $low >= $high} {
    fail "plan: '$text' is not a range in um"
  }
  return [list $low $high]
}

proc layers_of {text} {
  set layers [regexp -all -inline {M[0-9]+} $text]
  if {![llength $layers] || [regsub -all {M[0-9]+|[ ,]} $text {}] ne ""} {
    fail "plan: '$text' is not a list of layers"
  }
  return $layers
}

proc patterns_of {text} {
  set patterns [regexp -all -inline {[^\s`,]+} $text]
  if {![llength $patterns]} {
    fail "plan: a cell or port pattern is empty"
  }
  return $patterns
}

# A measured column holds a figure, a range or a dot for none, and is read by people only.
proc measured_of {text} {
  if {$text ne "." && ![string is double -strict $text] && ![regexp {^[0-9.]+ to [0-9.]+$} $text]} {
    fail "plan: measured value '$text' is not a number"
  }
}

set buses {}
set groups {}
set crossings {}
set stages {}
foreach table [read_tables $plan] {
  set header [join [lindex $table 0] |]
  set rows [lrange $table 1 end]
  switch -- $header {
    "bus|width|from, to|layers|share|measured" {
      foreach row $rows {
        lassign $row bus width ends layers share measured
        if {![string is integer -strict $width] || ![string is double -strict $share] || $share > 100} {
          fail "plan: width '$width' or share '$share' of bus $bus is not a number"
        }
        measured_of $measured
        dict set buses $bus [list [layers_of $layers] $share]
      }
    }
    "bus|registers|cells|x (um)|placed (um)" {
      foreach row $rows {
        lassign $row bus name cells range measured
        measured_of $measured
        lappend groups [list $bus $name [patterns_of $cells] [range_of $range]]
      }
    }
    "bus|field|x (um)|channel y|over the macros|measured" {
      foreach row $rows {
        lassign $row bus field range channel over measured
        measured_of $measured
        set channel [expr {$channel eq "." ? {} : [range_of $channel]}]
        lappend crossings [list $bus $field [range_of $range] $channel [layers_of $over]]
      }
    }
    "bus|stage|from|to|budget|measured" {
      foreach row $rows {
        lassign $row bus stage from to budget measured
        if {![string is double -strict $budget]} {
          fail "plan: budget '$budget' of $bus, $stage is not a number"
        }
        measured_of $measured
        lappend stages [list $bus $stage [patterns_of $from] [patterns_of $to] $budget]
      }
    }
    default {
      # the channel budget and results tables are for reading only
      if {![regexp {^(column|database)\|} $header]} {
        fail "plan: table '$header' in the Bus plan section is not known"
      }
    }
  }
}
foreach {name list} [list buses [dict keys $buses] "register groups" $groups crossings $crossings stages $stages] {
  if {![llength $list]} {
    fail "plan: no $name table in the Bus plan section of $plan"
  }
}
foreach item [concat $groups $crossings $stages] {
  if {![dict exists $buses [lindex $item 0]]} {
    fail "plan: bus '[lindex $item 0]' is not in the bus table"
  }
}

# database
if {![file exists $odb]} {
  fail "$odb does not exist"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# routing state
# Detailed wires are measured where they exist. Global-route guides show the layers and
# channels before detailed routing, and nothing at all is routed after placement.
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$wired > 0} {
  set routing wires
} elseif {$guided > 0} {
  set routing guides
} else {
  set routing none
}
puts "bus_plan: $odb, routing $routing, plan $plan"

# register groups
# Only the flops and macros of a group count. The clock tree copies a group's clock gate
# under the gate's name beside the registers that it drives, wherever they stand.
foreach group $groups {
  lassign $group bus name patterns range
  lassign $range low high
  set count 0
  set outside 0
  set left 1e9
  set right -1e9
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [$master getName]]} continue
    set inst_name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    incr count
    set x [um [lindex [$inst getLocation] 0]]
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    if {$x < $low || $x > $high} {
      incr outside
    }
  }
  if {$count == 0} {
    result FAIL register $bus "$name: no register or macro matches [join $patterns { }]"
  } elseif {$outside} {
    result FAIL register $bus [format "%s: %d of %d cells outside %.1f to %.1f um (cells at %.1f to %.1f)" $name $outside $count $low $high $left $right]
  } else {
    result PASS register $bus [format "%s: %d cells at %.1f to %.1f um, plan %.1f to %.1f" $name $count $left $right $low $high]
  }
}

# timing at SS
# A routed database is timed with extracted parasitics from the given SPEF or from a
# fresh extraction, a globally routed one with the global router's parasitics, and both
# with the clock tree propagated. A placed database is timed on placement estimates with
# ideal clocks, and its figures are printed but not judged.
read_slow_libs
if {$routing ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $project/constraints/func.sdc
if {$routing eq "wires"} {
  set_propagated_clock [all_clocks]
  set spef [expr {[info exists ::env(GAB_BUS_SPEF)] ? $::env(GAB_BUS_SPEF) : ""}]
  if {$spef eq ""} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/bus_plan.spef
    write_spef $spef
  } elseif {![file exists $spef]} {
    fail "$spef does not exist"
  }
  read_spef $spef
  set parasitics "extracted"
} elseif {$routing eq "guides"} {
  set_propagated_clock [all_clocks]
  set_wire_parasitics
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc timing_objects {patterns role} {
  set found {}
  foreach pattern $patterns {
    if {[string first . $pattern] >= 0} {
      set objects [get_cells -quiet $pattern]
    } elseif {$role eq "from"} {
      set objects [get_ports -quiet -filter "direction == input" $pattern]
    } else {
      set objects [get_ports -quiet -filter "direction == output" $pattern]
    }
    if {![llength $objects]} {
      return {}
    }
    lappend found {*}$objects
  }
  return $found
}

# latest arrival of a rising clock edge at an instance's clock pin, in seconds
# Only the clock's own paths count, since the pin's arrival property also holds data
# arrivals. An ideal clock arrives at 0 whatever the arrival through its unbuilt net.
set clock_arrivals [dict create]
proc clock_arrival {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::clock_arrivals $name]} {
    set arrival 0.0
    set found 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop\)} [$path tag]]} {
          set arrival [expr {max($arrival, [$path arrival])}]
          set found 1
        }
      }
      $paths finish
    }
    if {!$found && $::routing ne "none"} {
      fail "no propagated clock arrives at $name"
    }
    dict set ::clock_arrivals $name $arrival
  }
  return [dict get $::clock_arrivals $name]
}

set bus_nets [dict create]
foreach stage $stages {
  lassign $stage bus name from to budget
  set sources [timing_objects $from from]
  set sinks [timing_objects $to to]
  if {![llength $sources] || ![llength $sinks]} {
    result FAIL stage $bus "$name: [join $from { }] or [join $to { }] matches nothing"
    continue
  }
  set ends [find_timing_paths -from $sources -to $sinks -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    result FAIL stage $bus "$name: no timed path from [join $from { }] to [join $to { }]"
    continue
  }

  # delay from the launching clock pin, or from the input port, to the capturing pin
  # Paths are read out first, because a later query can free them.
  set records {}
  foreach end $ends {
    set path [$end path]
    set start [$path start_path]
    set pin [$start pin]
    set port [sta::Pin_is_top_level_port $pin]
    lappend records [list [expr {$port ? {} : [$pin instance]}] [$start arrival] [$end data_arrival_time] [get_full_name $pin] [get_full_name [$end pin]]]
    foreach pin [$path pins] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set bus_nets $bus [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  set worst -1
  set worst_end {}
  foreach record $records {
    lassign $record inst start_arrival end_arrival start_name end_name
    if {$inst eq ""} {
      set delay [expr {$end_arrival - $start_arrival}]
    } else {
      set delay [expr {$end_arrival - [clock_arrival $inst]}]
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_end [list $start_name $end_name]
    }
  }
  set worst [expr {1e12 * $worst}]
  set text [format "%s: %.0f ps, budget %s ps, %d endpoints, worst %s to %s (%s)" $name $worst $budget [llength $ends] {*}$worst_end $parasitics]
  if {$routing eq "none"} {
    result "NOT RUN" stage $bus $text
  } elseif {$worst > $budget} {
    result FAIL stage $bus $text
  } else {
    result PASS stage $bus $text
  }
}

# wiring of each bus
# Shapes become centre lines, so that a via landing or a one-gcell guide adds nothing.
proc lines_of {net} {
  set boxes {}
  if {$::routing eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} continue
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lines {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set dx [um [expr {$x2 - $x1}]]
    set dy [um [expr {$y2 - $y1}]]
    if {$dx >= $dy} {
      set y [um [expr {($y1 + $y2) / 2.0}]]
      lappend lines [list $layer h $y [expr {[um $x1] + $dy / 2}] [expr {max([um $x1] + $dy / 2, [um $x2] - $dy / 2)}]]
    } else {
      set x [um [expr {($x1 + $x2) / 2.0}]]
      lappend lines [list $layer v $x [expr {[um $y1] + $dx / 2}] [expr {max([um $y1] + $dx / 2, [um $y2] - $dx / 2)}]]
    }
  }
  return $lines
}

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}

set lines_by_bus [dict create]
set unrouted [dict create]
dict for {bus names} $bus_nets {
  set nets {}
  dict set unrouted $bus 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {($routing eq "wires" && [$net getWire] eq "NULL") || ($routing eq "guides" && ![llength [$net getGuides]])} {
      dict incr unrouted $bus
      continue
    }
    lappend nets [lines_of $net]
  }
  dict set lines_by_bus $bus $nets
}

# layers
# Only nets of at least 25 um count, because the short nets at the cells live on M2 and M3
# whatever the plan.
dict for {bus plan_entry} $buses {
  lassign $plan_entry layers share
  if {$routing eq "none"} {
    result "NOT RUN" layers $bus "planned [join $layers {, }], at least $share %, not routed"
    continue
  }
  if {![dict exists $lines_by_bus $bus]} {
    result FAIL layers $bus "no nets found from its stages"
    continue
  }
  set total 0.0
  set planned 0.0
  set long_nets 0
  set by_layer [dict create]
  foreach net_lines [dict get $lines_by_bus $bus] {
    set net_length 0.0
    foreach line $net_lines {
      lassign $line layer direction position from to
      set net_length [expr {$net_length + $to - $from}]
    }
    if {$net_length < 25} continue
    incr long_nets
    foreach line $net_lines {
      lassign $line layer direction position from to
      set length [expr {$to - $from}]
      set total [expr {$total + $length}]
      if {![dict exists $by_layer $layer]} {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
      if {$layer in $layers} {
        set planned [expr {$planned + $length}]
      }
    }
  }
  set parts {}
  foreach layer [lsort [dict keys $by_layer]] {
    lappend parts [format "%s %.0f" $layer [expr {100 * [dict get $by_layer $layer] / max($total, 1e-9)}]]
  }
  set measured [expr {$total > 0 ? 100 * $planned / $total : 0}]
  set text [format "%.0f %% on %s (plan at least %s %%), %d nets, %.0f um: %s %%" $measured [join $layers {, }] $share $long_nets $total [join $parts {, }]]
  set missing [dict get $unrouted $bus]
  if {$missing} {
    append text ", $missing nets not routed"
  }
  if {$routing eq "guides"} {
    append text " (guides)"
  }
  result [expr {$total > 0 && $measured >= $share && !$missing ? "PASS" : "FAIL"}] layers $bus $text
}

# crossings of the macro fields
# Wiring inside the field's x range counts where it lies in the channel or above a macro.
# Pin channels between the macros count neither way. Above a macro only wiring in the
# direction of the allowed layers counts, because a bus that passes east-west on M6 over
# the macros reaches that layer by north-south steps on M5 or M7 over the same macros, and
# a bus that leaves southward on M5 and M7 steps sideways on M6.
set tech [ord::get_db_tech]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach crossing $crossings {
  lassign $crossing bus field range channel over
  lassign $range x1 x2
  set text "$field at $x1 to $x2 um"
  set field_macros {}
  foreach macro $macros {
    if {[overlap [lindex $macro 1] [lindex $macro 3] $x1 $x2] > 0} {
      lappend field_macros $macro
    }
  }
  set blocking {}
  if {[llength $channel]} {
    lassign $channel y1 y2
    append text " through y $y1 to $y2"
    foreach macro $field_macros {
      lassign $macro name mx1 my1 mx2 my2
      if {[overlap $my1 $my2 $y1 $y2] > 0} {
        lappend blocking $name
      }
    }
  } else {
    set y1 0
    set y2 0
  }
  if {[llength $over]} {
    append text " or over the macros on [join $over {, }]"
  }
  set over_directions {}
  foreach layer $over {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fail "plan: layer $layer of the $bus crossing is not in the technology"
    }
    lappend over_directions [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
  }
  if {[llength $blocking]} {
    result FAIL crossing $bus "$text: [join $blocking {, }] in the channel"
    continue
  }
  if {$routing eq "none"} {
    result "NOT RUN" crossing $bus "$text, not routed"
    continue
  }
  set in_channel 0.0
  set over_macros 0.0
  set over_allowed 0.0
  foreach net_lines [dict get $lines_by_bus $bus] {
    foreach line $net_lines {
      lassign $line layer direction position from to
      set above 0.0
      if {$direction eq "h"} {
        set from [expr {max($from, $x1)}]
        set to [expr {min($to, $x2)}]
        if {$to <= $from} continue
        if {$position >= $y1 && $position <= $y2} {
          set in_channel [expr {$in_channel + $to - $from}]
          continue
        }
        foreach macro $field_macros {
          lassign $macro name mx1 my1 mx2 my2
          if {$position >= $my1 && $position <= $my2} {
            set above [expr {$above + [overlap $from $to $mx1 $mx2]}]
          }
        }
      } else {
        if {$position < $x1 || $position > $x2} continue
        set in_channel [expr {$in_channel + [overlap $from $to $y1 $y2]}]
        foreach macro $field_macros {
          lassign $macro name mx1 my1 mx2 my2
          if {$position >= $mx1 && $position <= $mx2} {
            set above [expr {$above + [overlap $from $to $my1 $my2]}]
          }
        }
      }
      if {[llength $over] && $direction ni $over_directions} continue
      set over_macros [expr {$over_macros + $above}]
      if {$layer in $over} {
        set over_allowed [expr {$over_allowed + $above}]
      }
    }
  }
  set inside [expr {$in_channel + $over_macros}]
  if {$inside <= 0} {
    result FAIL crossing $bus "$text: no wiring of the bus inside the field"
    continue
  }
  set measured [expr {100 * ($in_channel + $over_allowed) / $inside}]
  set text [format "%s: %.1f %% of %.0f um, %.0f um in the channel (plan at least 95 %%)" $text $measured $inside $in_channel]
  if {$routing eq "guides"} {
    append text " (guides)"
  }
  result [expr {$measured >= 95 ? "PASS" : "FAIL"}] crossing $bus $text
}

# verdict
# Every row of the plan gives exactly one line of the report.
foreach {kind count} [list register [llength $groups] stage [llength $stages] layers [dict size $buses] crossing [llength $crossings]] {
  set found [expr {[dict exists $results $kind] ? [dict get $results $kind] : 0}]
  if {$found != $count} {
    result FAIL report $kind "$found results for $count rows of the plan"
  }
}

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file "bus plan check of $odb, routing $routing"
puts $file [join $lines "\n"]
close $file

if {$failures} {
  puts "bus_plan: $failures failures, $not_run not run"
  exit 1
}
if {$not_run && !$placement_only} {
  puts "bus_plan: $not_run items not run on an unrouted database"
  exit 1
}
puts "bus_plan: passed, $not_run not run"
