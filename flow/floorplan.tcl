source [file join [file dirname [info script]] common.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_slow_libs
read_verilog $build/1_synth.v
link_design gab

# outline
# The outline is fixed at RTL freeze: a 4:1 die of 501.12 x 125.28 um with the core 2.16 um
# inside it on every side. The core is 9,200 sites wide and 448 rows high, so both of its
# edges lie on the 0.048 um M4 track grid that the macro pins need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width 501.12
set die_height 125.28
set margin 2.16
set core_width 496.80
set core_height 120.96
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# utilization of the synthesized netlist, for information
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $platform/openRoad/make_tracks.tcl

# macro rows
# Zone positions are the 490 um plan and scale with the core width. North macros keep R0
# and MY, south macros MX and R180, so that the read data pins at the macro foot face the
# band.
set scale [expr {$core_width / 490.0}]
set channel [expr {int(7.0 * $dbu)}]
set site [expr {int(0.054 * $dbu)}]
set track [expr {int(0.048 * $dbu)}]
set m4_offset [expr {int(0.012 * $dbu)}]
set core [$block getCoreArea]
# Macros stacked in one column stand 0.288 um apart, six M4 tracks.
# Abutted, the first read data pin of the upper macro lay within M4 spacing of
# the obstruction of the macro below, and the detailed router left one violation at
# each of the four stacks.
set stack_gap [expr {int(0.288 * $dbu)}]

# A wrapper instance is u_sram_<purpose>_<n>, or u_sram_<purpose> inside generate block <n>,
# whose brackets the netlist may escape.
proc macro_of {name} {
  if {[regexp {^(.*)_([0-9]+)$} $name -> purpose index]} {
    set pattern [format {(^|\.)(u_sram_%1$s_%2$s|\w+\\?\[%2$s\\?\]\.u_sram_%1$s)\.} $purpose $index]
  } else {
    set pattern [format {(^|\.)u_sram_%s\.} $name]
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc plan_x {x} {
  return [expr {[$::core xMin] + int($x * $::scale * $::dbu)}]
}

# Positions are computed in database units, x on the site grid, and set on the instance
# directly, since place_macro rounds y to a track of its own.
# The macro pins sit on the M4 tracks only in R0 and MY. A macro flipped in y (MX, R180)
# puts them half a pitch off, where the detailed router finds no access (DRT-0255), so a
# flipped column is raised by the offset that brings its first signal pin onto a track.
proc pin_track_offset {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$term getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {($::m4_offset - $center) % $::track}]
  }
  fail "[$inst getName] has no signal pin"
}

proc place_column {names x side pins} {
  set x [expr {[$::core xMin] + (($x - [$::core xMin] + $::site - 1) / $::site) * $::site}]
  set offset 0
  set below {}
  foreach name $names {
    set inst [macro_of $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$side eq "north"} {
      set y [expr {[$::core yMax] - $offset - $height}]
      set orient [expr {$pins eq "east" ? "MY" : "R0"}]
    } else {
      set y [expr {[$::core yMin] + $offset}]
      set orient [expr {$pins eq "east" ? "R180" : "MX"}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    set lift [pin_track_offset $inst]
    if {$lift != 0} {
      set y [expr {$y + $lift}]
      $inst setLocation $x $y
    }
    if {[pin_track_offset $inst] != 0} {
      fail "$name pins are off the M4 tracks"
    }
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y || [$box getDX] != $width || [$box getDY] != $height} {
      fail "$name was placed at ([$box xMin] [$box yMin]), not ($x $y)"
    }
    $inst setPlacementStatus FIRM
    if {$below ne ""} {
      # hard blockage over the gap, so that no cell is placed where only M1 to M3 reach it
      if {$side eq "north"} {
        set gap_low [[$inst getBBox] yMax]
        set gap_high [[$below getBBox] yMin]
      } else {
        set gap_low [[$below getBBox] yMax]
        set gap_high [[$inst getBBox] yMin]
      }
      if {$gap_high - $gap_low < $::stack_gap - $::track} {
        fail "$name stands [expr {double($gap_high - $gap_low) / $::dbu}] um from the macro beside it"
      }
      odb::dbBlockage_create $::block $x $gap_low [expr {$x + $width}] $gap_high
    }
    set below $inst
    if {$side eq "north"} {
      set offset [expr {$offset + $height + $::stack_gap}]
    } else {
      set offset [expr {$y + $height + $::stack_gap - [$::core yMin]}]
    }
  }
  return [expr {$x + $width}]
}

# Pairs of columns from a zone start, back to back with 7 um pin channels on their outer
# sides, each column listed from the core edge inwards.
proc place_pairs {columns zone_x side} {
  set x [expr {[plan_x $zone_x] + $::channel}]
  foreach {west east} $columns {
    set x [place_column $west $x $side west]
    set x [expr {[place_column $east $x $side east] + 2 * $::channel}]
  }
}

# Pairs of columns from a zone start that face each other across one pin channel, for
# macros that share their write data and feed one reader. Neighbouring pairs stand back
# to back.
proc place_facing {columns zone_x side width} {
  set x [plan_x $zone_x]
  foreach {west east} $columns {
    set x [place_column $west $x $side east]
    set x [place_column $east [expr {$x + int($width * $::dbu)}] $side west]
  }
}

# lookup band
place_pairs {segment_0 segment_1} 40 north

# reorder field
# The 128x64 slot macros stand two high, so the eight of them take about 48 um of the
# strip instead of 95. The columns face each other across a 14 um channel in each row, so
# the 512-bit read bus and the write data run north and south between the channel and the
# serializer in the band. With the pins on the outer sides, both buses crossed the band
# sideways at its ends, and global routing overflowed there.
place_facing {{slot_0 slot_1} {slot_2 slot_3}} 90 north 14.0
place_facing {{slot_4 slot_5} {slot_6 slot_7}} 90 south 14.0

# The ORT is read into the serializer, so it faces the reorder field with its pins east
# and its channel ends where the field's channel begins.
set ort_width [[[macro_of ort] getMaster] getWidth]
place_column {ort} [expr {[plan_x 90] - $channel - $ort_width}] south east

# target and store field
# The payload, response data and store pairs stand in one south row, so the band above
# them is 74 um high along the whole east half and no east-west wire has to step between
# rows. With the store pair in the north row beside the target pairs, every wire from the
# channel ends had to pass a 27 um window between the two rows, and global routing
# overflowed there on M6. The two macros of a pair take the same write data and are read
# by one register, so they face each other across a 24 um channel with their 1,042 pins.
# Back to back, each pair had one pin edge on the far side from its registers, and its
# data crossed the macros on M6, where 6,000 of 7,225 global route overflows lay. The field
# starts at plan x 170 and leaves 53 um of full height at the east edge for the channel
# ends.
place_facing {payload_0 payload_1 response_0 response_1 store_0 store_1} 170 south 24.0

# soft blockages over the pin channels
# The placer would otherwise pack logic against the macro pins and the hold buffers
# that those pins need later would have no room.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set x1 [expr {[$box xMin] - $channel}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $channel}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# rows and taps
cut_rows -halo_width_x 0.54 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# Each channel has a section of the east edge of its own, in the order of its registers
# at the channel ends, so that the 297-bit buses do not cross there. The mem_ write
# channels lie under the payload pair, whose buffer drives them, and the read channels
# under the response data pair, which the read data fills. The wires cross those
# macros upwards on M5 and M7 to the target logic in the band.
set west {}
set east [dict create rqi {} rso {} rqo {} rsi {}]
set mem_write {}
set mem_read {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    cpu_* { lappend west $name }
    noc_rqi_* - noc_rso_* - noc_rqo_* - noc_rsi_* { dict lappend east [string range $name 4 6] $name }
    mem_aw* - mem_w* - mem_b* { lappend mem_write $name }
    mem_ar* - mem_r* { lappend mem_read $name }
    clk_core { }
    default { lappend north $name }
  }
}
proc edge_x {x} {
  return [expr {double([plan_x $x]) / $::dbu}]
}
proc span {first last} {
  set left [[[macro_of $first] getBBox] xMin]
  set right [[[macro_of $last] getBBox] xMax]
  return [format "%.3f-%.3f" [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}]]
}

# clock pin on the M7 track nearest plan x 245
# Off its track the detailed router finds no path from the pin (DRT-0255).
set clock_x [plan_x 245]
set clock_track {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX] {
  if {$clock_track eq "" || abs($track - $clock_x) < abs($clock_track - $clock_x)} {
    set clock_track $track
  }
}
place_pin -pin_name clk_core -layer M7 -location [list [expr {double($clock_track) / $dbu}] [expr {$die_height - 0.2}]] -pin_size {0.064 0.4}
set_io_pin_constraint -pin_names $west -region left:*
foreach {channel low high} {rqi 0 40 rso 40 62 rqo 62 84 rsi 84 125.28} {
  set_io_pin_constraint -pin_names [dict get $east $channel] -region right:$low-$high
}
set_io_pin_constraint -pin_names $mem_write -region bottom:[span payload_0 payload_1]
set_io_pin_constraint -pin_names $mem_read -region bottom:[span response_0 response_1]
set_io_pin_constraint -pin_names $north -region top:[edge_x 250]-[edge_x 330]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

write_db $build/2_floorplan.odb
