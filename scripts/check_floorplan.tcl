source [file join [file dirname [info script]] .. flow common.tcl]

set odb [expr {[info exists ::env(GAB_CHECK_ODB)] ? $::env(GAB_CHECK_ODB) : "$build/4_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr ::failures
  }
}

# outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check {abs($die_width / $die_height - 4.0) < 0.01} [format "die is %.2f x %.2f um, not 4:1" $die_width $die_height]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.1f %%" [expr {100 * $utilization}]]
check {$utilization >= 0.45 && $utilization <= 0.58} [format "utilization %.1f %% is outside 45 to 58 %%" [expr {100 * $utilization}]]

# macros
# North macros stand R0 or MY and south macros MX or R180, flush with their core edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 17} "[llength $macros] macros, not 17"
set edge_tolerance [expr {int(0.1 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies outside the core"
  if {abs([$box yMax] - [$core yMax]) <= $edge_tolerance} {
    check {$orient in {R0 MY}} "$name is $orient in the north row"
  } elseif {abs([$box yMin] - [$core yMin]) <= $edge_tolerance} {
    check {$orient in {MX R180}} "$name is $orient in the south row"
  } else {
    check 0 "$name is flush with neither the north nor the south core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    check {[$box xMax] <= [$box2 xMin] || [$box2 xMax] <= [$box xMin] || [$box yMax] <= [$box2 yMin] || [$box2 yMax] <= [$box yMin]} "$name overlaps [$other getName]"
  }
}

# keep-outs
# Every macro has a soft blockage over its pin channel, and no cell sits within the
# 0.54 um halo of a macro.
set halo [expr {int(0.54 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft]} continue
    if {$pins_west && [$area xMax] == [$box xMin] && [$area getDX] >= 6 * $dbu} { set found 1 }
    if {!$pins_west && [$area xMin] == [$box xMax] && [$area getDX] >= 6 * $dbu} { set found 1 }
  }
  check $found "[$inst getName] has no soft blockage over its pin channel"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      check 0 "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# pin sides and layers
set scale [expr {[um [$core dx]] / 490.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob -- $name {
    cpu_* { check {$side eq "west" && $layer in {M4 M6}} "$name is on the $side edge on $layer" }
    noc_* { check {$side eq "east" && $layer in {M4 M6}} "$name is on the $side edge on $layer" }
    mem_* { check {$side eq "south" && $layer in {M5 M7}} "$name is on the $side edge on $layer" }
    default {
      check {$side eq "north" && $layer in {M5 M7}} "$name is on the $side edge on $layer"
      check {abs($x - [um [$core xMin]] - 255 * $scale) <= 80 * $scale} "$name at x $x is not near the middle of the north edge"
    }
  }
  if {$name eq "clk_core"} {
    check {abs($x - [um [$core xMin]] - 245 * $scale) <= 5} "clk_core at x $x, not at the clock root"
  }
}

# routing layers
# M8 and M9 carry only supply straps, and no signal shape lies above M7.
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  if {$power} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      check {[[$shape getTechLayer] getRoutingLevel] <= 7} "[$net getName] has wiring above M7"
    }
  }
  check {[llength [$net getSWires]] == 0} "[$net getName] has special wiring"
}
foreach layer {M8 M9} {
  set nets {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] eq $layer} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  check {[lsort [dict keys $nets]] eq {VDD VSS}} "$layer carries [dict keys $nets], not VDD and VSS"
}

# scan flops
# Every flop outside the reset synchronizers is an SDFH with its SE pin connected, and
# the 30 core chains and one ring chain of at most 1000 flops hold them all.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  check {![string match DFFHQ* $master]} "[$inst getName] is a plain $master"
  if {[string match SDFH* $master]} {
    incr scan_flops
    check {[[$inst findITerm SE] getNet] ne "NULL"} "[$inst getName] has SE unconnected"
  }
}
puts "scan flops $scan_flops"
check {$scan_flops > 0 && $scan_flops <= 31000} "$scan_flops scan flops do not fit 31 chains of 1000"

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
