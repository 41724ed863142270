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

# The window holds the floorplan's own sizing. Once the clock port drives only the root
# buffers of a built tree, the tree and repair have added cells, and the utilization
# script judges the figure instead.
set clock_net [$block findNet clk_core]
set tree_built [expr {$clock_net ne "NULL"}]
if {$tree_built} {
  foreach term [$clock_net getITerms] {
    if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}
if {!$tree_built} {
  check {$utilization >= 0.45 && $utilization <= 0.58} [format "utilization %.1f %% is outside 45 to 58 %%" [expr {100 * $utilization}]]
}

# macros
# Every macro stands upright, R0 or MY in the north half and MX or R180 in the south half.
# It is flush with its core edge or stacked on a macro of the same column that is, with x
# on the site grid and its pins on the M4 tracks. A column flipped in y stands raised by
# less than one M4 pitch, which brings its pins onto the tracks.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 17} "[llength $macros] macros, not 17"
set site [expr {int(0.054 * $dbu)}]
set track [expr {int(0.048 * $dbu)}]
set m4_offset [expr {int(0.012 * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set edges {}
set supported {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies outside the core"
  check {([$box xMin] - [$core xMin]) % $site == 0} "$name at x [um [$box xMin]] is off the site grid"
  set pins_on_track 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$term getBBox]
    set pins_on_track [expr {(([$pin yMin] + [$pin yMax]) / 2 - $m4_offset) % $track == 0}]
    break
  }
  check {$pins_on_track} "$name pins are off the M4 tracks"
  set north [expr {[$box yMin] + [$box yMax] > 2 * $middle}]
  if {$north} {
    check {$orient in {R0 MY}} "$name is $orient in the north row"
    set edge [$box yMax]
    set core_edge [$core yMax]
  } else {
    check {$orient in {MX R180}} "$name is $orient in the south row"
    set edge [$box yMin]
    set core_edge [$core yMin]
  }
  dict set edges $inst [list $north $edge]
  if {abs($edge - $core_edge) < $track} {
    dict set supported $inst 1
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    check {[$box xMax] <= [$box2 xMin] || [$box2 xMax] <= [$box xMin] || [$box yMax] <= [$box2 yMin] || [$box2 yMax] <= [$box yMin]} "$name overlaps [$other getName]"
  }
}

# a stacked macro stands one stack gap (0.288 um, to within a track) from one of its own
# column that is already supported
set stack_gap [expr {round(0.288 * [$block getDbUnitsPerMicron])}]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $macros {
    if {[dict exists $supported $inst]} continue
    lassign [dict get $edges $inst] north edge
    set box [$inst getBBox]
    foreach other [dict keys $supported] {
      set box2 [$other getBBox]
      set gap [expr {$north ? [$box2 yMin] - $edge : $edge - [$box2 yMax]}]
      set touching [expr {abs($gap - $stack_gap) < $track}]
      if {$touching && [$box2 xMin] == [$box xMin] && [$box2 xMax] == [$box xMax] && [$other getOrient] eq [$inst getOrient]} {
        dict set supported $inst 1
        set changed 1
      }
    }
  }
}
foreach inst $macros {
  check {[dict exists $supported $inst]} "[$inst getName] is flush with neither its core edge nor a macro of its column"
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
# M8 and M9 carry only supply straps. Signal wiring above M7 is judged by sign-off's
# routing check on the routed database.
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  if {$power} continue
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

# supplies
# Every instance has its supply pins on VDD and VSS.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      check 0 "[$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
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

# scan chains
# Each chain is traced back from scan_out through the output gate and the SI pins to
# its scan_in, across any buffers and inverters that repair has added.
proc scan_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "an unconnected pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
      return [list open "the undriven net [$net getName]"]
    }
    set inst [$term getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open "a buffer loop"]
}

# clock port of a register, through the tree and the clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
      return ""
    }
    set driver [$term getInst]
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage must be followed directly by its own second stage, so
# that the chain puts no second load on the metastable output, and no chain may begin
# or end on one.
set chained [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 31} {incr chain} {
  set domain [expr {$chain == 30 ? "clk_ring" : "clk_core"}]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    check 0 "chain $chain has no scan_out port"
    continue
  }
  lassign [scan_driver [$output getNet]] kind gate
  if {$kind ne "cell" || ![string match AND2* [[$gate getMaster] getName]]} {
    check 0 "scan_out\[$chain\] is not driven by its output gate"
    continue
  }
  set data ""
  foreach pin {A B} {
    set source [scan_driver [[$gate findITerm $pin] getNet]]
    if {$source ne {port scan_en}} {
      set data $source
    }
  }
  set registers {}
  set origin ""
  while {$origin eq ""} {
    lassign $data kind object
    if {$kind eq "port"} {
      set origin $object
    } elseif {$kind eq "cell" && [string match SDFH* [[$object getMaster] getName]]} {
      set name [$object getName]
      if {[dict exists $chained $name]} {
        set origin "$name, already in chain [dict get $chained $name]"
      } else {
        dict set chained $name $chain
        lappend registers $object
        set data [scan_driver [[$object findITerm SI] getNet]]
      }
    } else {
      set origin [expr {$kind eq "cell" ? [$object getName] : $object}]
    }
  }
  set registers [lreverse $registers]
  set length [llength $registers]
  lappend chain_lengths $length
  check {$origin eq "scan_in\[$chain\]"} "chain $chain leads back to $origin, not scan_in\[$chain\]"
  check {$length >= 1 && $length <= 1000} "chain $chain has $length registers"
  if {$length == 0} continue

  set foreign {}
  foreach inst $registers {
    if {[clock_port $inst] ne $domain} {
      lappend foreign [$inst getName]
    }
  }
  check {[llength $foreign] == 0} "chain $chain has registers outside $domain ([llength $foreign], first [lindex $foreign 0])"

  foreach end {0 end} {
    set name [[lindex $registers $end] getName]
    check {![string match *sync_stage_0* $name]} "chain $chain begins or ends on the synchronizer stage $name"
  }
  for {set index 0} {$index < $length - 1} {incr index} {
    set name [[lindex $registers $index] getName]
    if {![string match *sync_stage_0* $name]} continue
    set next [[lindex $registers [expr {$index + 1}]] getName]
    check {$next in [list [string map {sync_stage_0 sync_stage_1} $name] [string map {sync_stage_0 q} $name]]} \
      "chain $chain follows $name with $next, not its second stage"
  }
}
set unchained [expr {$scan_flops - [dict size $chained]}]
check {$unchained == 0} "$unchained scan flops are in no chain"
puts "scan chains [llength $chain_lengths], lengths [join [lsort -integer -unique $chain_lengths] {, }]"

if {$failures > 0} {
  puts [format "check_floorplan: FAIL %d failures (utilization %.1f %%, %d of %d scan flops in chains)" \
    $failures [expr {100 * $utilization}] [dict size $chained] $scan_flops]
  exit 1
}
puts [format "check_floorplan: PASS utilization %.1f %%, %d scan flops in 31 chains" [expr {100 * $utilization}] $scan_flops]
