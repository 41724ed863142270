source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]

# Parasitics of the routed database for flow/eco_route.tcl, in a session of its own
# Written back from the session that had extracted it (and connected the new cells'
# supply pins), the repaired database gave the detailed router 7.5 million violations
# in its first iteration and a crash, with zero-length wire segments reported as it
# was read ("Error2: bp.y() >= ep.y()"); the same repair on a database that had been
# neither extracted nor connected in its session gave 1,170 (run record Sixth routed
# run). Which of the two rewrote the wires was not isolated, so this session writes the
# SPEF and no database, and flow/eco_route.tcl connects no supply pins.

# The ECO route stage runs twice (flow/eco_route.tcl): the first pass extracts the
# detailed route, the second the first pass's route.
set pass [expr {[info exists ::env(GAB_ECO_PASS)] ? $::env(GAB_ECO_PASS) : 1}]
read_db $build/[dict get {1 5_2_route.odb 2 5_3_route_1.odb} $pass]
set block [ord::get_db_block]
rename_shared_nets $block "eco extract"
read_corner_libs
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_route.spef
