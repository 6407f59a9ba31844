# SCAN FLOP SWAP
# SDFH has the pins of DFFHQN plus SE and SI, but odb swaps only masters with
# equal pins, so each flop is rebuilt under its own name on its D, CLK and QN
# nets. Synchronizer first stages stay plain flops and join no chain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set dont_use_names [lmap cell $dont_use_cells {get_name $cell}]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp $sync_first_stage $name]} {
    lappend kept $name
    continue
  }
  # A setting may give every scan flop one threshold voltage (scan_flop_vt).
  if {[info exists scan_flop_vt]} {
    set vt $scan_flop_vt
  }
  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  if {$scan_name in $dont_use_names} {
    set scan_name SDFHx${drive}_ASAP7_75t_R
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now SDFH, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
