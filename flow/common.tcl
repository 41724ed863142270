set project [file normalize [file join [file dirname [info script]] ..]]
set build $::env(GAB_BUILD)
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macros {
  lappend slow_libs $lib_dir/$macro.lib
}

suppress_message STA 1212

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_db $::build/$odb
  read_slow_libs
}

# wire parasitics for estimates
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
