set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  orientation {
    # A west bank SRAM turned so that its pins face the tile's edge.
    set sram [$block findInst [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_bank0_ram0*]]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    $sram setPlacementStatus FIRM
  }
  pin_side {
    # One port moved to the south edge.
    set pin [lindex [[$block findBTerm bc_a_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 84
  }
  keepout {
    # A flop dropped against the pin edge of a bank SRAM.
    set sram [$block findInst [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_bank3_ram1*]]
    set flop [lindex [$block getInsts] [lsearch -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
    $flop setLocation [expr {[[$sram getBBox] xMin] - 540}] [expr {[[$sram getBBox] yMin] + 2700}]
  }
  scan_chain {
    # A chain cut between two flops.
    set flop [lindex [$block getInsts] [lsearch -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
    [$flop findITerm SI] disconnect
  }
  layer {
    # A port drawn on M7, above the tile's routing layers.
    set pin [lindex [[$block findBTerm bc_b_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set xy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M7] {*}$xy
  }
  utilization {
    # The die drawn a tenth wider than the netlist needs.
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] * 11 / 10}] [$die yMax]]
  }
}
write_def $::env(BAD_DEF)
