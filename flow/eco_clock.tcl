source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Clock tree balance on the extraction of the routed database (flow/clock_balance.tcl)
# A session of its own at SS, with the constraints' clocks and no derates, as the clock
# tree check reads the tree. It writes no database, only the sizes that it chose, one
# line "instance old_master new_master" each, which flow/eco_route.tcl applies to the
# routed database before it times and repairs it, and then legalizes and routes again
# like its own resized cells.

read_db $build/5_2_route.odb
set block [ord::get_db_block]
rename_shared_nets $block "eco clock"
read_slow_libs
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/5_3_route.spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
balance_clock_tree

set sizes $build/5_3_clock_sizes.txt
set file [open $sizes.new w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $file "$name [dict get $before $name] $master"
    incr count
  }
}
close $file
file rename -force $sizes.new $sizes
puts "eco clock: $count clock cells resized, listed in $sizes"
