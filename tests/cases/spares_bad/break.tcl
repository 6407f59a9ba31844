read_db $::env(BAD_ODB)
set block [ord::get_db_block]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The chain is joined around a register: the loads of its QN move to the
# net on its SI.
proc bypass {register} {
  set input [[$register findITerm SI] getNet]
  set output [[$register findITerm QN] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "[$register getName] is on no chain"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $register} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  [$register findITerm SI] disconnect
  [$register findITerm QN] disconnect
  odb::dbNet_destroy $output
}

switch $::env(FAULT) {
  cluster {
    # spare_01 taken out whole, after its register has left the chain.
    # The database refuses to change a dont_touch cell or net.
    bypass [instance spare_01_reg]
    set nets [lmap name {spare_01_hi spare_01_lo} {$block findNet $name}]
    foreach net $nets {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if {[string match spare_01_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  gate_input {
    # Input A of spare_02_nand2_0 moved from its TIEHI onto a design flop's
    # data net.
    set flop NULL
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
      }
    }
    if {$flop eq "NULL"} {
      error "no scan flop in the design"
    }
    set gate [instance spare_02_nand2_0]
    set tie [$block findNet spare_02_hi]
    $gate setDoNotTouch 0
    $tie setDoNotTouch 0
    set input [$gate findITerm A]
    $input disconnect
    $input connect [[$flop findITerm D] getNet]
    $gate setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  chain {
    # spare_03_reg cut out of its chain.
    bypass [instance spare_03_reg]
  }
  reach {
    # A buffer of the design moved to the point of the die farthest from
    # every cluster, which must lie beyond the band's reach.
    set outlines [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_\d+)_} [$inst getName] -> prefix]} {
        set box [$inst getBBox]
        if {[dict exists $outlines $prefix]} {
          lassign [dict get $outlines $prefix] x1 y1 x2 y2
          dict set outlines $prefix [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
          dict set outlines $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set die [$block getDieArea]
    set step [$block getDbUnitsPerMicron]
    set farthest {-1 0 0}
    for {set x [$die xMin]} {$x <= [$die xMax]} {incr x $step} {
      for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $step} {
        set nearest Inf
        foreach outline [dict values $outlines] {
          lassign $outline x1 y1 x2 y2
          set nearest [expr {min($nearest, max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2))}]
        }
        if {$nearest > [lindex $farthest 0]} {
          set farthest [list $nearest $x $y]
        }
      }
    }
    lassign $farthest distance x y
    if {$distance <= 27 * $step} {
      error "no point of the die beyond the reach of every cluster"
    }
    set buffer NULL
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match *spare_* [$inst getName]]} {
        set buffer $inst
        break
      }
    }
    if {$buffer eq "NULL"} {
      error "no buffer in the design"
    }
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  }
  default {
    error "no fault $::env(FAULT)"
  }
}
write_db $::env(BAD_ODB)
