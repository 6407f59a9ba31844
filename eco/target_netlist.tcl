set build $::env(BUILD)
set out $::env(ECO_OUT)
set level dmac_tile
set block_masters {}
source flow/scripts/config.tcl

# TECHNOLOGY AND CELLS
source flow/scripts/read_lefs.tcl
set corner slow
source flow/scripts/read_views.tcl

# NETLIST
read_verilog $::env(ECO_NETLIST)
link_design $level
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN MAP
set stream [open $out/scan_map.txt]
set map_lines [split [string trim [read $stream]] \n]
close $stream

# Every register of the start database is in the new netlist under its name.
# Its output nets are taken before any flop is rebuilt.
set outputs [dict create]
foreach line $map_lines {
  if {[lindex $line 0] ne "flop"} {
    continue
  }
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the start database is not in the new netlist"
  }
  dict set outputs $name [[$inst findITerm QN] getNet]
}

proc source_net {source} {
  global block outputs
  lassign $source kind name pin inversions
  if {$inversions % 2 != 0} {
    error "inverted scan source $source"
  }
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  if {$pin ne "QN" || ![dict exists $outputs $name]} {
    error "scan source $source is not a register output"
  }
  return [dict get $outputs $name]
}

# FLOPS
# Each register is rebuilt under its own name on the start database's master,
# with its chain input and scan enable, so that the netlist update changes
# only the function.
set rebuilt 0
foreach line $map_lines {
  if {[lindex $line 0] ne "flop"} {
    continue
  }
  set name [lindex $line 1]
  set master [$db findMaster [lindex $line 2]]
  set inst [$block findInst $name]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  foreach {pin source} [lrange $line 3 end] {
    dict set nets $pin [source_net $source]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr rebuilt
}

# SCAN OUTPUTS
# The new netlist ties them low, through a buffer. The port takes the
# chain's last register, and the tie and buffer go once nothing else reads them.
proc unread {net} {
  return [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1}]
}
foreach line $map_lines {
  if {[lindex $line 0] ne "port"} {
    continue
  }
  set bterm [$block findBTerm [lindex $line 1]]
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect [source_net [lindex $line 2]]
  while {$net ne "NULL" && [unread $net]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "scan output was driven by [$inst getName] ($master), not a tie"
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

write_verilog $out/target.v
puts "target netlist: $rebuilt registers on the start database's masters and chains, $out/target.v"
