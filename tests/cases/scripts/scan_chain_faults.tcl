read_db $::env(GAB_FAULT_SOURCE)
set block [ord::get_db_block]

# next register of a stitched chain
proc successor {inst} {
  foreach term [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return [$term getInst]
    }
  }
  return ""
}

proc chain_registers {chain} {
  set registers {}
  foreach term [[[ord::get_db_block] findNet "scan_in\[$chain\]"] getITerms] {
    set inst [$term getInst]
  }
  while {$inst ne ""} {
    lappend registers $inst
    set inst [successor $inst]
  }
  return $registers
}

proc move_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# ring register spliced into core chain 0
set ring [chain_registers 30]
set core [chain_registers 0]
set moved [lindex $ring 100]
move_si [lindex $ring 101] [[[lindex $ring 99] findITerm QN] getNet]
move_si $moved [[[lindex $core 0] findITerm QN] getNet]
move_si [lindex $core 1] [[$moved findITerm QN] getNet]
puts "fault: [$moved getName] moved from chain 30 into chain 0"

# synchronizer first stage moved ahead of the register before it
for {set chain 0} {$chain < 31} {incr chain} {
  set registers [chain_registers $chain]
  set index [lsearch -glob [lmap inst $registers {$inst getName}] *sync_stage_0*]
  if {$index > 0} break
}
lassign [lrange $registers [expr {$index - 1}] [expr {$index + 1}]] before first second
set input [[$before findITerm SI] getNet]
move_si $before [[$first findITerm QN] getNet]
move_si $second [[$before findITerm QN] getNet]
move_si $first $input
puts "fault: [$first getName] moved ahead of [$before getName] in chain $chain"

# chain 12 opened
set open [lindex [chain_registers 12] 400]
[$open findITerm SI] disconnect
puts "fault: SI of [$open getName] in chain 12 left open"

write_db $::env(GAB_FAULT_ODB)
