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
  default {
    error "no fault $::env(FAULT)"
  }
}
write_db $::env(BAD_ODB)
