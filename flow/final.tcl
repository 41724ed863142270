source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]

read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# fill
# Each threshold flavour has its own implant layer, so a gap beside an LVT or SLVT cell
# takes a filler of that flavour (DPL-0050 with the RVT fillers alone).
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_pdn_$net.rpt
}

# net names that an instance also has (flow/names.tcl)
rename_shared_nets $block final

# final database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical_only

# extracted timing at both corners
# The parasitics come before and after the constraints, as in flow/eco.tcl.
read_corner_libs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
report_corner_slack "final"
write_report $reports/final_setup_ss.rpt {report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout}}
write_report $reports/final_hold_ff.rpt {report_checks -path_delay min -scenes ff -group_path_count 10}
write_report $reports/final_area.rpt {report_design_area}
