source [file join [file dirname [info script]] .. flow common.tcl]

set netlist $::env(GAB_SCAN_NETLIST)
set chains_file $::env(GAB_SCAN_CHAINS)
set lengths_file $::env(GAB_SCAN_LENGTHS)
set chain_count 31

if {![file exists $netlist]} {
  fail "netlist $netlist does not exist"
}
if {![file exists $chains_file]} {
  fail "chain list $chains_file does not exist"
}

suppress_message ORD 2011
foreach lef $lefs {
  read_lef $lef
}
read_verilog $netlist
link_design gab
set block [ord::get_db_block]

# chain list from the stitch stage
set listed [dict create]
set file [open $chains_file]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\d+)\s+(clk_core|clk_ring)\s+(\d+)\s+([01])\s*$} $line -> chain domain length invert]} {
    fail "unreadable line in $chains_file: $line"
  }
  dict set listed $chain [list $length $invert]
}
close $file
if {[dict size $listed] != $chain_count} {
  fail "$chains_file lists [dict size $listed] chains, not $chain_count"
}

# the lengths that the testbench shifts with
set file [open $lengths_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $listed $chain]} {
    fail "$chains_file has no chain $chain"
  }
  puts $file "$chain [lindex [dict get $listed $chain] 0]"
}
close $file

# driver of a net, seen through buffers and inverters
proc driver_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "an unconnected pin" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
      return [list none [$net getName] $inversions]
    }
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $cell]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list cell $inst $inversions]
    }
  }
  return [list none "a buffer loop" $inversions]
}

# trace each chain from its output back to its input
set failures 0
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_out\[$chain\]"
  }
  lassign [driver_of [$port getNet]] kind gate inversions
  if {$kind ne "cell" || ![string match AND2* [[$gate getMaster] getName]]} {
    puts "FAIL chain $chain: scan_out\[$chain\] is not driven by an AND2 gate"
    incr failures
    continue
  }
  set data ""
  foreach pin {A B} {
    set source [driver_of [[$gate findITerm $pin] getNet]]
    if {[lrange $source 0 1] eq {port scan_en}} continue
    set data $source
  }
  if {$data eq ""} {
    puts "FAIL chain $chain: output gate [$gate getName] has no scan_en input"
    incr failures
    continue
  }
  set length 0
  set total_inversions 0
  set origin ""
  while {1} {
    lassign $data kind object inversions
    incr total_inversions $inversions
    if {$kind eq "port"} {
      set origin $object
      break
    }
    if {$kind ne "cell" || ![string match SDFH* [[$object getMaster] getName]]} {
      set name [expr {$kind eq "cell" ? [$object getName] : $object}]
      set origin "broken at $name"
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      set origin "$name, already in chain [dict get $seen $name]"
      break
    }
    dict set seen $name $chain
    incr length
    incr total_inversions
    set data [driver_of [[$object findITerm SI] getNet]]
  }
  lassign [dict get $listed $chain] listed_length listed_invert
  set invert [expr {$total_inversions - $length}]
  puts [format "chain %2d: %4d registers, %d output inversions, from %s" $chain $length $invert $origin]
  if {$origin ne "scan_in\[$chain\]"} {
    puts "FAIL chain $chain: traced back to $origin, not scan_in\[$chain\]"
    incr failures
  }
  if {$length != $listed_length} {
    puts "FAIL chain $chain: traced $length registers, the chain list has $listed_length"
    incr failures
  }
  if {$total_inversions % 2 != 0 || $invert % 2 != $listed_invert} {
    puts "FAIL chain $chain: $total_inversions inversions from scan_in to scan_out, the chain list expects [expr {$listed_length + $listed_invert}]"
    incr failures
  }
}

# every scan register in exactly one chain
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr registers
  if {![dict exists $seen [$inst getName]]} {
    incr failures
    if {$failures < 20} {
      puts "FAIL [$inst getName] is in no chain"
    }
  }
}
puts "trace: [dict size $seen] of $registers scan registers in $chain_count chains"
if {$failures} {
  puts "trace: $failures failures"
  exit 1
}
