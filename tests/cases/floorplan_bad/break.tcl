set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  orientation {
    # A west bank SRAM turned so that its pins face the tile's edge.
    set sram [$block findInst [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_bank0_ram0*u_macro]]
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
    set sram [$block findInst [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_bank3_ram1*u_macro]]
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
  tile_channel {
    # u_tile2 moved 6 um east, which widens its channel to u_tile1 to 18 um.
    set tile [$block findInst u_tile2]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {$x + 6 * $dbu}] $y
    $tile setPlacementStatus FIRM
  }
  output_pin {
    # The output valid moved from the west edge to the north edge.
    set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    set north [[$block getDieArea] yMax]
    set x [expr {20 * $dbu}]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] $x [expr {$north - 200}] [expr {$x + 24}] $north
  }
  tile_mirror {
    # u_tile0 in R0, so its ports face north, away from the channel.
    set tile [$block findInst u_tile0]
    $tile setPlacementStatus PLACED
    $tile setOrient R0
    $tile setPlacementStatus FIRM
  }
  wire_layer {
    # A stretch of M8 added to the routing of an output data net.
    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet {m_axis_tdata[3]}] getWire]
    $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
    $encoder addPoint [expr {20 * $dbu}] [expr {100 * $dbu}]
    $encoder addPoint [expr {40 * $dbu}] [expr {100 * $dbu}]
    $encoder end
  }
}
write_def $::env(BAD_DEF)

# The notch is narrowed from 40% to 30% of the width in the written DEF,
# because the database here sets the die only as a rectangle.
if {$::env(FAULT) eq "notch"} {
  set stream [open $::env(BAD_DEF)]
  set text [read $stream]
  close $stream
  regexp {DIEAREA([^;]*);} $text outline corners
  set points [regexp -all -inline -- {-?\d+} $corners]
  lassign [lsort -integer -unique [lmap {x y} $points {set x}]] west notch_x east
  set narrow [expr {$east - ($east - $west) * 3 / 10}]
  set corners [lmap {x y} $points {format "( %d %d )" [expr {$x == $notch_x ? $narrow : $x}] $y}]
  set stream [open $::env(BAD_DEF) w]
  puts -nonewline $stream [string map [list $outline "DIEAREA [join $corners] ;"] $text]
  close $stream
}
