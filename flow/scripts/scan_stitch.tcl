set block [ord::get_db_block]

# CLOCK ROOTS
# A flop belongs to the clock port that its clock pin leads back to through
# buffers, inverters and clock gates, so gated flops join their master clock.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}
set chain_clocks [dict create]
foreach {index clock} $scan_chains {
  dict lappend chain_clocks $clock $index
}
foreach root [dict keys $domains] {
  if {![dict exists $chain_clocks $root]} {
    error "[llength [dict get $domains $root]] scan flops on clock '$root', which has no chain"
  }
}

# ORDER BY LOCATION
# Flops are taken in vertical bands, north to south and back, and each
# domain's sequence is cut into its chains, so every chain covers one region.
# A band is about two flop spacings wide over the area that the domain spans.
proc band_order {flops} {
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  set band [expr {max(1.0, 2 * sqrt($span / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / $band)}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# STITCH
# SDFH has only QN, so every flop inverts the shifted data.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$flop getName]]
    $output connect $net
  }
  return $net
}

# The scan outputs leave the netlist tied low behind a port buffer. The
# buffer is kept and now takes the chain's last flop. Any other driver is
# replaced by a new buffer.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set out [port_net $name]
  set driver NULL
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$buffer ne "NULL" && [string match BUFx* [[$buffer getMaster] getName]]} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
  }
}

dict for {clock indexes} $chain_clocks {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock for chains $indexes"
  }
  set ordered [band_order [dict get $domains $clock]]
  set count [llength $indexes]
  set total [llength $ordered]
  set position 0
  foreach index $indexes {
    set first [expr {$position * $total / $count}]
    set last [expr {($position + 1) * $total / $count - 1}]
    set net [port_net scan_in\[$index\]]
    foreach flop [lrange $ordered $first $last] {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    drive_scan_out scan_out\[$index\] $net
    puts "scan chain $index on $clock: [expr {$last - $first + 1}] flops"
    incr position
  }
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
