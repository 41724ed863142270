source [file join [file dirname [info script]] common.tcl]

# Detailed routing of the nets that flow/eco_route.tcl took the wires off
# The router keeps every other wire. It can stop in its first iteration with DRT-1231
# (a pin without an access point) at a pin of a net that the repair did not touch; the
# stage then adds the pin to 5_3_route_pins.txt and starts this session again, which
# takes that net's wires off as well, so that the router reaches the pin afresh
# (flow/flow.mk).

read_db $build/5_3_route_grt.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set list $build/5_3_route_pins.txt
if {[file exists $list]} {
  set file [open $list]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {$line eq ""} continue
    # an instance name keeps its escapes, and a pin name follows the last slash
    if {![regexp {^(.+)/([^/]+)$} $line -> inst_name pin_name]} {
      fail "eco route drt: unparsed line '$line'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "eco route drt: no instance $inst_name"
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "eco route drt: no net at $line"
    }
    set net [$term getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route drt: [$net getName] at $line routed again"
  }
}

set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route \
  -droute_end_iter 20 \
  -output_drc $reports/eco_route_drc.rpt \
  -verbose 1
puts [format "eco route drt: detailed route in %d s" [expr {[clock seconds] - $start}]]
check_antennas -report_file $reports/eco_route_antennas.rpt

global_connect
write_db $build/5_3_route.odb
