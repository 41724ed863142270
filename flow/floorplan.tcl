source [file join [file dirname [info script]] common.tcl]

foreach lef $lefs {
  read_lef $lef
}
read_slow_libs
read_verilog $build/1_synth.v
link_design gab

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# The die is 4:1 and the core sits a margin inside it, so with Wc = 4 Hc + 6 m the core
# height solves (4 Hc + 6 m) Hc = A, then rounds up to whole rows.
set utilization 0.48
set margin 2.16
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-6 * $margin + sqrt(36 * $margin * $margin + 16 * $core_area)) / 8}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {4 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f, die %.3f x %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro rows
# Zone positions are the 490 um plan and scale with the core width. Each pair stands back
# to back with a 7 um pin channel on its outer sides. North macros keep R0 and MY, south
# macros MX and R180, so that the read data pins at the macro foot face the central band.
set scale [expr {$core_width / 490.0}]
set channel 7.0
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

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

proc place_row {names zone_x side} {
  set x [expr {$::core_left + $zone_x * $::scale + $::channel}]
  set index 0
  foreach name $names {
    set inst [macro_of $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $::dbu}]
    set height [expr {double([$master getHeight]) / $::dbu}]
    set pins_east [expr {$index % 2}]
    if {$side eq "north"} {
      set y [expr {$::core_top - $height}]
      set orient [expr {$pins_east ? "MY" : "R0"}]
    } else {
      set y $::core_bottom
      set orient [expr {$pins_east ? "R180" : "MX"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $width}]
    if {$pins_east} {
      set x [expr {$x + 2 * $::channel}]
    }
    incr index
  }
}

place_row {segment_0 segment_1} 40 north
place_row {ort} 40 south
place_row {slot_0 slot_1 slot_2 slot_3} 90 north
place_row {slot_4 slot_5 slot_6 slot_7} 90 south
place_row {store_0 store_1} 333 north
place_row {payload_0 payload_1 response_0 response_1} 243 south

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# soft blockages over the pin channels
# The placer would otherwise pack logic against the macro pins and the hold buffers
# that those pins need later would have no room.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set x1 [expr {[$box xMin] - int($channel * $dbu)}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + int($channel * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# rows and taps
cut_rows -halo_width_x 0.54 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
set west {}
set east {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    cpu_* { lappend west $name }
    noc_* { lappend east $name }
    mem_* { lappend south $name }
    clk_core { }
    default { lappend north $name }
  }
}
proc plan_x {x} {
  return [expr {$::core_left + $x * $::scale}]
}
place_pin -pin_name clk_core -layer M7 -location [list [plan_x 245] $die_height] -pin_size {0.064 0.4}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:[plan_x 243]-[plan_x 403]
set_io_pin_constraint -pin_names $north -region top:[plan_x 190]-[plan_x 320]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

write_db $build/2_floorplan.odb
