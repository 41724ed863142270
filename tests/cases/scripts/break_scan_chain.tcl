source [file join [file dirname [info script]] .. .. .. flow common.tcl]

suppress_message ORD 2011
foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(GAB_FAULT_SOURCE)
link_design gab
set block [ord::get_db_block]

# scan register driving SI of another one directly
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set driver [[$net getFirstOutput] getInst]
  return [expr {[string match SDFH* [[$driver getMaster] getName]] ? $driver : ""}]
}

# one scan register skipped
# A register takes SI from the net ahead of its predecessor, so that chain is one
# register short.
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set skipped [scan_source $inst]
  if {$skipped ne "" && [incr count] == 1000} break
}
set input [[$skipped findITerm SI] getNet]
set si [$inst findITerm SI]
$si disconnect
$si connect $input
puts "fault: SI of [$inst getName] moved to [$input getName], [$skipped getName] skipped"

write_verilog $::env(GAB_FAULT_NETLIST)
