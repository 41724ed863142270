source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# constraints, read strictly
# A warning while the SDC is read means a name that matched nothing, so the stage stops.
set_wire_parasitics
utl::teeStringBegin
read_sdc $project/constraints/func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_log]} {
  fail "constraints/func.sdc raised warnings"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  fail "check_setup found problems, see $reports/check_setup.rpt"
}

# register fences
# The long buses are registered at planned places, so the port registers, stations and
# macro-side registers of each bus get an exclusive region in their zone of the floorplan.
# A fence takes the named cells of its group and the logic that only they and the ports
# drive. With the registers alone fenced, every entry of a flit buffer left its fence for
# a read multiplexer outside, and global routing overflowed 13,100 times at the fence
# edges. The rest of the logic is placed freely outside the fences, and each fence holds
# its cells at about half density, because the placer fills every region to the same
# target density as the core. The store buffer's entry table is held where an earlier
# placement met its send loop (send pointer, the flit merge's ready and the entries'
# queued flags in one cycle); placed freely, the table spread over the middle of the
# band and that loop missed by about 200 ps.
set fences {
  cpu_port           {u_cpu_port.r_slot_* u_cpu_port.w_slot_* u_cpu_port.ar_slot_* u_cpu_port.aw_slot_* u_cpu_port.b_slot_*}
                     {2.2 9.0 2.16 123.12}
  translate_output   {u_translate.load_*}                        {84.0 90.5 46.0 60.0}
  segment_write      {u_core_ctrl.seg_write_*}                   {52.0 80.0 74.0 80.5}
  serializer         {u_reorder.g_entry*.data*}                  {96.0 138.0 46.0 79.3}
  write_hold         {u_reorder.hold_*}                          {142.0 153.5 45.5 72.0}
  request_station    {u_request_station.*}                       {157.0 194.0 65.0 93.0}
  response_station   {u_response_station.*}                      {155.0 194.0 49.5 65.0}
  payload_register   {u_target.u_decode.payload_data*}           {204.0 235.0 49.5 58.0}
  write_buffer       {u_target.u_write_data.*}                   {195.0 245.0 58.0 76.5}
  memory_address     {u_target.mem_a*}                           {260.0 275.0 49.5 56.5}
  read_data          {u_target.read_data*}                       {295.0 326.0 49.5 58.0}
  target_output      {u_target.u_response.u_output.*}            {290.0 330.0 58.0 76.5}
  request_queue      {u_target.u_request_queue.*}                {255.0 320.0 84.0 123.12}
  request_in_station {u_request_in_station.*}                    {360.0 398.0 67.5 84.0}
  store_entries      {u_store_buffer.g_entry*}                   {141.5 206.0 94.0 123.12}
  store_assembly     {u_store_buffer.g_lane* u_store_buffer.assembly_strobe*} {385.0 417.0 49.5 67.5}
  store_flit         {u_store_buffer.flit_slot_*}                {417.0 449.0 49.5 64.5}
  request_in         {u_rqi.*}                                   {450.0 498.96 2.16 64.5}
  response_out       {u_rso.*}                                   {450.0 498.96 64.5 71.0}
  request_out        {u_rqo.*}                                   {450.0 498.96 71.0 77.5}
  response_in        {u_rsi.*}                                   {430.0 498.96 77.5 123.12}
}
set dbu [$block getDbUnitsPerMicron]
set padding [expr {2 * round(0.054 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Fence edges lie on the site and row grid, since the legalizer otherwise fills the sites
# that a fence edge cuts with a dummy cell on which its padding check crashes.
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / double($step)) * $step}]
}

# logic driven only by a group and the ports, found forwards from the group
proc add_logic {group} {
  set queue [$group getInsts]
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
          set cell [$sink getInst]
          if {![$sink isInputSignal] || [$cell getGroup] ne "NULL" || [$cell isFixed]} continue
          if {[regexp {^(DFF|SDF|ICG)} [[$cell getMaster] getName]]} continue
          set inside 1
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} {
              set inside [expr {[llength [[$input getNet] getBTerms]] > 0}]
            } else {
              set inside [expr {[[$driver getInst] getGroup] eq $group}]
            }
            if {!$inside} {
              break
            }
          }
          if {$inside} {
            $group addInst $cell
            lappend next $cell
          }
        }
      }
    }
    set queue $next
  }
}

# logic that drives only a group, found backwards from the group
proc add_feeding_logic {group} {
  set queue [$group getInsts]
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[$cell getGroup] ne "NULL" || [$cell isFixed] || [[$cell getMaster] isBlock]} continue
        if {[regexp {^(DFF|SDF|ICG)} [[$cell getMaster] getName]]} continue
        set inside 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach sink [[$output getNet] getITerms] {
            if {[$sink isInputSignal] && [[$sink getInst] getGroup] ne $group} {
              set inside 0
              break
            }
          }
          if {!$inside || [llength [[$output getNet] getBTerms]] > 0} {
            set inside 0
            break
          }
        }
        if {$inside} {
          $group addInst $cell
          lappend next $cell
        }
      }
    }
    set queue $next
  }
}

# The serializer also takes the logic that feeds only its entries. Its 512 read
# multiplexers, between the slot macros' read data and the write hold, were otherwise
# drawn toward the write hold east of the field, and the read data crossed the east
# slot column on M6 at every height: 13,441 global route overflows, all between x 120
# and 140 um.
set feeding_fences {serializer}

foreach {name patterns box} $fences {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 x2 y1 y2
  set x1 [snap $x1 [$core xMin] $site]
  set x2 [snap $x2 [$core xMin] $site]
  set y1 [snap $y1 [$core yMin] $row]
  set y2 [snap $y2 [$core yMin] $row]
  foreach macro $macros {
    set other [$macro getBBox]
    if {$x1 < [$other xMax] && $x2 > [$other xMin] && $y1 < [$other yMax] && $y2 > [$other yMin]} {
      fail "fence $name overlaps [$macro getName]"
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        break
      }
    }
  }
  set registers [llength [$group getInsts]]
  if {$registers == 0} {
    fail "fence $name matches no cell"
  }
  add_logic $group
  if {$name in $feeding_fences} {
    add_feeding_logic $group
  }
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth] + $padding) * [$master getHeight]}]
  }
  set density [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
  puts [format "fence %s: %d named cells, %d cells, density %.2f" $name $registers [llength [$group getInsts]] $density]
  if {$density > 0.49} {
    fail "fence $name is too small for its cells"
  }
}

# pin channel keep-outs as empty regions
# The global placer counts every placement blockage against each fence region, wherever
# it lies, and then diverges. While the fences stand, the soft blockages over the pin
# channels are therefore regions without cells, which keep the other cells out in the
# same way.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set region [odb::dbRegion_create $block keepout_[llength $keepouts]]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend keepouts [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}

# global placement
# Timing-driven mode took about ten minutes for each of its two timing updates, spent in the
# resizer rebuffering all 104,000 drivers on one thread, and with the 27,000-load scan_en net
# in play it showed no progress after six. The placement is therefore wirelength driven, and
# the next stage repairs timing on the legal placement.
# Routability-driven mode inflates the cells in bins that its own congestion estimate
# finds over full. On the tree of beba0d9 the first global route of four overflow rounds
# left an overflow of 632 with it against 909 without (all of it horizontal, most of it
# in the columns at the east edges of the store entry and station fences), with setup at
# -123.2 ps against -462.0 ps at SS (run record Thirteenth routed run).
global_placement -density 0.55 -pad_left 1 -pad_right 1 -routability_driven

foreach keepout $keepouts {
  lassign $keepout region x1 y1 x2 y2 soft
  odb::dbRegion_destroy $region
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  if {$soft} {
    $blockage setSoft
  }
}

# legal placement for the checks
# The mem_ pins lie under the 46.8 um target macros, so a register drawn toward them can
# end global placement over a macro. The vertical search therefore reaches 60 um. A cell
# outside the fences that drives an east port can end global placement inside the 45 um
# wide fences of the channel ends, so the horizontal search reaches 50 um.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {50 60}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# fences released
# The clock tree's gate copies and the hold buffers belong to no group, and with the
# fences in place the legalizer could not place 597 hold buffers beside the store macros.
# The legal placement keeps the fenced cells where the fences put them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# supplies of any added cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/global_place_pdn_$net.rpt
}

write_db $build/4_1_global.odb
