source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flop swap
# DFFHQN has no scan twin in the library, so each one is rebuilt as the SDFH of the same
# drive and flavour with its own nets. SE joins scan_en, and SI loops back from the flop's
# own QN until the chains are stitched by location after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# no plain flop may remain outside the reset synchronizers
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left plain DFFH left"
if {$left > 0} {
  fail "$left plain DFFH flops left after the swap"
}

global_connect
write_db $build/3_scan.odb
