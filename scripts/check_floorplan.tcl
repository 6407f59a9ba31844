set level $::env(LEVEL)
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set build build/$level
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set def $build/$stage/$stage.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
set odb [file rootname $def].odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
set block_masters {}
source flow/scripts/config.tcl

# TARGETS
# Statement of work, section 4, and the specification, section Floorplan.
# Start utilization may differ from its target by the rounding of the core to
# whole rows and site pairs.
set utilization_target 0.52
set utilization_tolerance 0.01
set channel_min 5.0
set facing_depth 20.0
set tile_gap_max 12.0
set outline_aspect_target 1.5
set notch_width_target 0.4
set notch_height_target 0.5
set outline_tolerance 0.01
# The router takes the notch as an obstruction, so the pins on its edges
# stop a wide-metal spacing short of it.
set notch_pin_gap 0.2
set top_layer_limit [dict get {dmac_tile M6 dmac_top M7} $level]
set supply_layer_limit [dict get {dmac_tile M6 dmac_top M9} $level]

set passed 0
set failed 0
proc report_check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report_check $name 0 "could not run: $message"
  }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# LAYOUT
# A level with spare cells is read from the stage's .odb, since the DEF keeps
# no dont_touch, which the spare cells' checks need.
set spares [info exists spare_reach]
# The faults of the other checks are written as DEF, so their runs leave
# the spare cells' checks out and say so.
if {$spares && [info exists ::env(SPARES_LEFT_OUT)] && $::env(SPARES_LEFT_OUT)} {
  set spares 0
  puts "NOTE spare cells: not checked on $def, a DEF keeps no dont_touch"
}
set layout [expr {$spares ? $odb : $def}]
if {[catch {
  if {$spares} {
    read_db $odb
  } else {
    source flow/scripts/read_lefs.tcl
    read_def $def
  }
} message]} {
  report_check layout 0 "cannot read $layout: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# The die is the bounding box with the notch cut from its northeast corner.
set notch {}
# Depending on the tool, the corners come as a list of pairs or as a vector.
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
if {[llength [lindex $corners 0]] == 2} {
  foreach point $corners {
    lappend points [lmap value $point {um $value}]
  }
} else {
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
}
set points [lsort -unique $points]
if {[llength $points] == 6} {
  set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set notch [list [lindex $xs 1] [lindex $ys 1] $die_x1 $die_y1]
}
proc core_box {} {
  global die core_margin
  lassign $die x0 y0 x1 y1
  return [list [expr {$x0 + $core_margin}] [expr {$y0 + $core_margin}] [expr {$x1 - $core_margin}] [expr {$y1 - $core_margin}]]
}
proc in_core {box} {
  global notch core_margin
  if {![inside $box [core_box]]} {
    return 0
  }
  if {[llength $notch]} {
    lassign $notch x0 y0 x1 y1
    set grown [list [expr {$x0 - $core_margin}] [expr {$y0 - $core_margin}] $x1 $y1]
    return [expr {![overlaps $box $grown]}]
  }
  return 1
}

# UTILIZATION
# The starting utilization sets the synthesized netlist against the core.
# Later stages add clock buffers, repair and fill, so it is measured on the
# placed layout only.
if {$stage eq "place"} {
  run_check utilization {
    set netlist $build/synth/netlist.v
    set stream [open $netlist]
    set text [read $stream]
    close $stream
    set area 0.0
    set counted 0
    foreach {line type} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $text] {
      set master [[ord::get_db] findMaster $type]
      if {$master ne "NULL"} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr counted
      }
    }
    lassign [core_box] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {[llength $notch]} {
      lassign $notch nx0 ny0 nx1 ny1
      set core_area [expr {$core_area - ($nx1 - $nx0 + $core_margin) * ($ny1 - $ny0 + $core_margin)}]
    }
    set start [expr {$area / $core_area}]
    set placed 0.0
    foreach inst [concat $macros $cells] {
      set master [$inst getMaster]
      set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set detail [format "%d netlist instances, %.1f um2 over a core of %.1f um2: %.3f at the start, %.3f placed" \
      $counted $area $core_area $start [expr {$placed / $core_area}]]
    if {$level eq "dmac_tile" && [info exists fixed_core_sites]} {
      # A tile that keeps the released core only reports its starting utilization
      lassign $fixed_core_sites sites rows
      set width [expr {$sites * 0.054}]
      set height [expr {$rows * 0.27}]
      report_check utilization [expr {abs($x1 - $x0 - $width) < 1e-3 && abs($y1 - $y0 - $height) < 1e-3}] \
        [format "%s (released core of %.3f x %.3f um kept)" $detail $width $height]
    } elseif {$level eq "dmac_tile"} {
      report_check utilization [expr {abs($start - $utilization_target) <= $utilization_tolerance \
        && $core_utilization == $utilization_target}] "$detail (target $utilization_target +/- $utilization_tolerance)"
    } else {
      report_check utilization [expr {$counted > 0}] "$detail (the tiles set the top's size)"
    }
  }
} else {
  puts "NOTE utilization: not measured at $stage, only on the placed layout"
}

# OUTLINE
if {$level eq "dmac_top"} {
  run_check outline {
    if {![llength $notch]} {
      report_check outline 0 "the die is not an L: [llength $points] corners"
    } else {
      lassign $notch nx0 ny0 nx1 ny1
      set aspect [expr {$die_width / $die_height}]
      set notch_w [expr {($nx1 - $nx0) / $die_width}]
      set notch_h [expr {($ny1 - $ny0) / $die_height}]
      set corner_cut [expr {[lsearch -exact $points [list $die_x1 $die_y1]] < 0}]
      report_check outline [expr {$corner_cut \
        && abs($aspect - $outline_aspect_target) <= $outline_tolerance \
        && abs($notch_w - $notch_width_target) <= $outline_tolerance \
        && abs($notch_h - $notch_height_target) <= $outline_tolerance}] \
        [format "bounding box %.1f x %.1f um (%.3f:1), notch %.3f of the width by %.3f of the height at the northeast corner" \
          $die_width $die_height $aspect $notch_w $notch_h]
    }
  }
}

# KEEP-OUTS
run_check keepouts {
  set keepouts [lmap macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
  }]
  set intruders {}
  foreach cell $cells {
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} {
      lappend intruders "[$cell getName] (unplaced)"
      continue
    }
    set box [box_um [$cell getBBox]]
    if {![in_core $box]} {
      lappend intruders "[$cell getName] (outside the core)"
      continue
    }
    foreach keepout $keepouts macro $macros {
      if {[overlaps $box $keepout]} {
        lappend intruders "[$cell getName] (halo of [$macro getName])"
      }
    }
  }
  report_check keepouts [expr {[llength $intruders] == 0}] \
    "[llength $cells] cells against [llength $macros] macro halos of $macro_halo um: [llength $intruders] inside [lrange $intruders 0 4]"
}

# PIN SIDES
proc on_edge {box edge low high} {
  global die_x0 die_y1 notch notch_pin_gap
  lassign $box x0 y0 x1 y1
  switch $edge {
    north {
      return [expr {abs($y1 - $die_y1) < 1e-6}]
    }
    west {
      return [expr {abs($x0 - $die_x0) < 1e-6 && $y0 >= $low - 1e-6 && $y1 <= $high + 1e-6}]
    }
    notch {
      lassign $notch notch_x notch_y
      set west_gap [expr {$notch_x - $x1}]
      set south_gap [expr {$notch_y - $y1}]
      return [expr {($west_gap > -1e-6 && $west_gap <= $notch_pin_gap + 1e-6 && $y0 >= $notch_y - 1e-6)
        || ($south_gap > -1e-6 && $south_gap <= $notch_pin_gap + 1e-6 && $x0 >= $notch_x - 1e-6)}]
    }
  }
}
proc ports_off_edge {patterns edge {low 0} {high 0}} {
  set off {}
  set found 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr found
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [box_um $box]
      }
    }
    if {![llength $boxes]} {
      lappend off "$name (no pin)"
    }
    foreach box $boxes {
      if {![on_edge $box $edge $low $high]} {
        lappend off $name
      }
    }
  }
  return [list $found $off]
}
run_check pin_sides {
  if {$level eq "dmac_tile"} {
    lassign [ports_off_edge * north] found off
    report_check pin_sides [expr {$found > 0 && [llength $off] == 0 && $die_width >= $die_height}] \
      "$found ports on the north edge, which is the long edge ([format %.1f $die_width] um), except [lrange $off 0 4]"
  } else {
    lassign [ports_off_edge {s_axis_* isp_clk isp_rst_n} notch] found off
    report_check pin_sides_input [expr {$found > 0 && [llength $off] == 0}] \
      "$found input stream ports on the notch edges, at most $notch_pin_gap um short of them, except [lrange $off 0 4]"

    # The output stream sits on the west edge, in the channel between the
    # two tiles there.
    set west_tiles {}
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      if {[string match u_tile* [$macro getName]] && abs($x0 - $die_x0) < 10.0} {
        lappend west_tiles [list $y0 $y1]
      }
    }
    set west_tiles [lsort -real -index 0 $west_tiles]
    set channel_y0 [lindex $west_tiles 0 1]
    set channel_y1 [lindex $west_tiles 1 0]
    lassign [ports_off_edge {m_axis_*} west $channel_y0 $channel_y1] found off
    report_check pin_sides_output [expr {[llength $west_tiles] == 2 && $found > 0 && [llength $off] == 0}] \
      [format "%d output stream ports on the west edge in the channel from %.1f to %.1f um, except %s" \
        $found $channel_y0 $channel_y1 [lrange $off 0 4]]
  }
}

# MACROS
# An SRAM's pins are on its west edge in R0 and its east edge in MY. The
# channel in front of them must be free of other macros, and the core must
# reach well beyond it, so that the pins face logic and not the boundary.
run_check macro_orientation {
  set faults {}
  set srams 0
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master ni $macro_masters} {
      continue
    }
    incr srams
    set orientation [$macro getOrient]
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    switch $orientation {
      R0 {
        set strip [list [expr {$x0 - $channel_min}] $y0 $x0 $y1]
        set front [list [expr {$x0 - $facing_depth}] $y0 $x0 $y1]
      }
      MY {
        set strip [list $x1 $y0 [expr {$x1 + $channel_min}] $y1]
        set front [list $x1 $y0 [expr {$x1 + $facing_depth}] $y1]
      }
      default {
        lappend faults "[$macro getName] in $orientation"
        continue
      }
    }
    if {![in_core $front]} {
      lappend faults "[$macro getName] faces the edge"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps $strip [box_um [$other getBBox]]]} {
        lappend faults "[$macro getName] faces [$other getName]"
      }
    }
  }
  report_check macro_orientation [expr {$srams > 0 && [llength $faults] == 0}] \
    "$srams SRAMs in R0 or MY, $channel_min um open and $facing_depth um of core at the pin edge, except [lrange $faults 0 4]"
}

# TILES
# u_tile1 to u_tile3 stand in one row and u_tile0 stands mirrored over
# u_tile1, so every port edge faces one channel and each channel between
# two tiles is a straight strip of one width.
if {$level eq "dmac_top"} {
  set tiles [dict create]
  foreach macro $macros {
    if {[regexp {^u_tile(\d)$} [$macro getName] -> index]} {
      dict set tiles $index $macro
    }
  }

  run_check tile_orientation {
    set faults {}
    dict for {index tile} $tiles {
      set expected [expr {$index == 0 ? "MX" : "R0"}]
      if {[$tile getOrient] ne $expected} {
        lappend faults "[$tile getName] in [$tile getOrient]"
      }
    }
    report_check tile_orientation [expr {[dict size $tiles] == 4 && [llength $faults] == 0}] \
      "[dict size $tiles] tiles, u_tile0 in MX and the others in R0, except $faults"
  }

  run_check tile_channels {
    set faults {}
    set widths {}
    foreach {a b axis} {1 2 x 2 3 x 1 0 y} {
      lassign [box_um [[dict get $tiles $a] getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [[dict get $tiles $b] getBBox]] bx0 by0 bx1 by1
      if {$axis eq "x"} {
        set width [expr {$bx0 - $ax1}]
        set aligned [expr {abs($by0 - $ay0) < 1e-3 && abs($by1 - $ay1) < 1e-3}]
      } else {
        set width [expr {$by0 - $ay1}]
        set aligned [expr {abs($bx0 - $ax0) < 1e-3 && abs($bx1 - $ax1) < 1e-3}]
      }
      set channel [format "u_tile%s to u_tile%s %.2f um" $a $b $width]
      lappend widths $channel
      if {!$aligned} {
        lappend faults "u_tile$a and u_tile$b out of line"
      }
      if {$width > $tile_gap_max + 1e-6 || $width < 0} {
        lappend faults $channel
      }
    }
    report_check tile_channels [expr {[llength $faults] == 0}] \
      "[join $widths {, }], at most $tile_gap_max um, except $faults"
  }
}

# SCAN CHAINS
# Chains are traced from each scan input through buffers and inverters to a
# scan flop's SI, then from its QN to the next SI, until a scan output.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc reached_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend loads [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $loads
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
run_check scan_chains {
  set chained {}
  set chain_members [dict create]
  set whole_chains {}
  foreach {index clock} $scan_chains {
    set name scan_chain_$index
    set input [$block findBTerm scan_in\[$index\]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      report_check $name 0 "no port scan_in\[$index\]"
      continue
    }
    set faults {}
    set clocks {}
    set length 0
    set end ""
    set net [$input getNet]
    while {$end eq ""} {
      set loads [reached_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] + [llength $ports] != 1} {
        lappend faults "[$net getName] reaches [llength $flops] scan inputs and [llength $ports] scan outputs"
        break
      }
      if {[llength $ports]} {
        set end [lindex $ports 0 1]
        break
      }
      set flop [lindex $flops 0 1]
      if {$flop in $chained} {
        lappend faults "loop at [$flop getName]"
        break
      }
      lappend chained $flop
      dict lappend chain_members $index $flop
      incr length
      if {[regexp $sync_first_stage [$flop getName]]} {
        lappend faults "synchronizer first stage [$flop getName]"
      }
      set root [clock_root [[$flop findITerm CLK] getNet]]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "[$flop getName] has no output"
        break
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "ends at '$end'"
    }
    if {$clocks ne [list $clock]} {
      lappend faults "clocks {$clocks}"
    }
    report_check $name [expr {$length > 0 && [llength $faults] == 0}] \
      "$length flops on $clocks from scan_in\[$index\] to $end; faults: [lrange $faults 0 4]"
    if {$length > 0 && [llength $faults] == 0} {
      lappend whole_chains $index
    }
  }

  # Full scan: every scan flop is on a chain of this level.
  set loose {}
  foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]] && $cell ni $chained} {
      lappend loose [$cell getName]
    }
  }
  report_check scan_coverage [expr {[llength $chained] > 0 && [llength $loose] == 0}] \
    "[llength $chained] scan flops on chains, [llength $loose] left off: [lrange $loose 0 4]"
}

# The tiles' own chains pass through the top's scan ports 2t and 2t+1.
if {$level eq "dmac_top"} {
  run_check tile_chains {
    set faults {}
    foreach index {0 1 2 3} {
      foreach chain {0 1} {
        set port scan_in\[[expr {2 * $index + $chain}]\]
        set pin u_tile$index/scan_in\[$chain\]
        set input [$block findBTerm $port]
        set reached [expr {$input eq "NULL" ? {} : [reached_loads [$input getNet]]}]
        if {$reached ne [list [list block $pin]]} {
          lappend faults "$port reaches {$reached}"
        }
      }
    }
    report_check tile_chains [expr {[llength $faults] == 0}] "8 tile chains from the top's scan inputs, faults: $faults"
  }
}

# ROUTING LAYERS
# Signal wires, their vias and the signal pins stay on the level's routing
# layers. Only the supply nets reach above them, up to the grid's top layer.
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
proc layer_name {number} {
  return [[[[ord::get_db] getTech] findRoutingLayer $number] getName]
}
proc via_level {via} {
  return [[$via getTopLayer] getRoutingLevel]
}
run_check routing_layers {
  set limits [dict create signal [layer_number $top_layer_limit] supply [layer_number $supply_layer_limit]]
  set faults {}
  foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set top [lindex [split $value -] end]
    if {[layer_number $top] > [dict get $limits signal]} {
      lappend faults "$setting $value"
    }
  }
  foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [dict get $limits $kind]} {
          lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set highest [dict create signal 0 supply 0]
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set reach 0
    if {[$net getWire] ne "NULL"} {
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set layer_level [via_level [$decoder getTechVia]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          set layer_level [via_level [$decoder getVia]]
        } else {
          set layer_level [[$decoder getLayer] getRoutingLevel]
        }
        set reach [expr {max($reach, $layer_level)}]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer_level [[$box getTechLayer] getRoutingLevel]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer_level [via_level [$box getTechVia]]
        } else {
          set layer_level [via_level [$box getBlockVia]]
        }
        set reach [expr {max($reach, $layer_level)}]
      }
    }
    if {$reach == 0} {
      continue
    }
    incr routed
    dict set highest $kind [expr {max([dict get $highest $kind], $reach)}]
    if {$reach > [dict get $limits $kind]} {
      lappend faults "net [$net getName] on [layer_name $reach]"
    }
  }
  if {$stage in {route final} && [dict get $highest signal] == 0} {
    lappend faults "no signal net is routed"
  }
  set reached [dict map {kind top} $highest {expr {$top ? [layer_name $top] : "none"}}]
  report_check routing_layers [expr {[llength $faults] == 0}] \
    [format "signal routing %s and clock routing %s up to %s, supply up to %s; %d routed nets reach %s (signal) and %s (supply), except %s" \
      $signal_layers $clock_layers $top_layer_limit $supply_layer_limit $routed \
      [dict get $reached signal] [dict get $reached supply] [lrange $faults 0 4]]
}

# SPARE CELLS
# Each cluster is spare_NN_ROLE, thirteen cells in two abutting rows. Later
# stages may resize the register or change its Vt, so only its scan kind is
# checked.
if {!$spares && [info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
  report_check spare_map 0 "a mapping is given ($::env(SPARE_MAP)), but the level has no spare cells"
}
if {$spares} {
  foreach {setting value} [list spare_pin_band 0.0 spare_band_reach $spare_reach spare_channel_width 0.0] {
    if {![info exists $setting]} {
      set $setting $value
    }
  }
  set spare_masters {
    reg SDFH*
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xnor2 XNOR2x1_ASAP7_75t_R
  }
  set spare_ties {
    nand2_0 hi nand2_1 hi aoi22 hi
    inv_0 lo inv_1 lo nor2_0 lo nor2_1 lo buf lo oai22 lo xnor2 lo
  }

  # CLUSTERS AND LOGIC CELLS
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d{2,})_(\w+)$} [$inst getName] -> number role]} {
      dict set clusters $number $role $inst
    }
  }
  set outlines [dict create]
  dict for {number members} $clusters {
    set boxes [lmap inst [dict values $members] {box_um [$inst getBBox]}]
    dict set outlines $number [list \
      [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
      [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  }

  # SPARES IN USE
  # Each line of the mapping, INSTANCE PIN NET, puts a pin onto a net. A spare
  # that a line names is in use and is held to the mapping, every other spare
  # to its ties and open outputs. Design pins that the mapping moves must be
  # on their nets too.
  proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
  }
  proc mapped_net {inst pin} {
    global mapped
    set name [$inst getName]
    return [expr {[dict exists $mapped $name $pin] ? [dict get $mapped $name $pin] : ""}]
  }
  proc require_mapping {} {
    global spare_map map_read
    if {!$map_read} {
      error "the spare mapping $spare_map was not read"
    }
  }
  set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]
  set mapped [dict create]
  set used [dict create]
  set map_read [expr {$spare_map eq ""}]
  if {$spare_map ne ""} {
    run_check spare_map {
      set stream [open $spare_map]
      set lines [split [read $stream] \n]
      close $stream
      set faults {}
      set lines_read 0
      set spare_pins 0
      set design_pins 0
      set line_number 0
      foreach line $lines {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} {
          continue
        }
        if {[catch {llength $line} words] || $words != 3} {
          lappend faults "line $line_number unread"
          continue
        }
        incr lines_read
        lassign $line name pin net
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend faults "no instance $name"
          continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          lappend faults "no pin $name/$pin"
          continue
        }
        if {[dict exists $mapped $name $pin]} {
          lappend faults "$name/$pin mapped twice"
        } elseif {[regexp {^spare_(\d{2,})_(\w+)$} $name -> number role]} {
          dict set mapped $name $pin $net
          dict set used $number $role 1
          incr spare_pins
        } else {
          incr design_pins
          if {[net_name [$iterm getNet]] ne $net} {
            lappend faults "$name/$pin on [net_name [$iterm getNet]], mapped to $net"
          }
        }
      }
      set map_read 1
      report_check spare_map [expr {$lines_read > 0 && [llength $faults] == 0}] \
        "$lines_read lines of $spare_map: $spare_pins pins of [dict size $mapped] used spares in [dict size $used] clusters, $design_pins design pins on their mapped nets; [llength $faults] faults: [lrange $faults 0 4]"
    }
  }

  # A cell holds logic if its master has a signal pin, which taps, fill and
  # decaps lack. The spares and their own clock buffers are not logic.
  set signal_masters [dict create]
  set logic_cells {}
  foreach cell $cells {
    set master [$cell getMaster]
    set name [$master getName]
    if {![dict exists $signal_masters $name]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      dict set signal_masters $name $signal
    }
    if {[dict get $signal_masters $name] && ![regexp {^(clock_)?spare_} [$cell getName]]} {
      lappend logic_cells $cell
    }
  }

  # KEEP-OUTS
  # Macro halos, placement blockages, the channels between facing blocks and
  # the band along each die edge that holds a signal pin.
  set halos [lmap macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
  }]
  set blockages [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]

  set channels {}
  set blocks [lmap macro $macros {
    expr {[[$macro getMaster] getName] in $block_masters ? [box_um [$macro getBBox]] : [continue]}
  }]
  foreach a $blocks {
    foreach b $blocks {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set gap_x [expr {$bx0 - $ax1}]
      set gap_y [expr {$by0 - $ay1}]
      if {$gap_y > 0 && $gap_y <= $spare_channel_width + 1e-6 && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      }
      if {$gap_x > 0 && $gap_x <= $spare_channel_width + 1e-6 && min($ay1, $by1) > max($ay0, $by0)} {
        lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
    }
  }

  set bands {}
  if {$spare_pin_band > 0} {
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set edges {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lassign [box_um $box] x0 y0 x1 y1
          foreach edge {north south west east} touches [list \
              [expr {abs($y1 - $die_y1) < 1e-6}] [expr {abs($y0 - $die_y0) < 1e-6}] \
              [expr {abs($x0 - $die_x0) < 1e-6}] [expr {abs($x1 - $die_x1) < 1e-6}]] {
            if {$touches && $edge ni $edges} {
              lappend edges $edge
            }
          }
        }
      }
    }
    foreach edge $edges {
      lappend bands [dict get [dict create \
        north [list $die_x0 [expr {$core_y1 - $spare_pin_band}] $die_x1 $die_y1] \
        south [list $die_x0 $die_y0 $die_x1 [expr {$core_y0 + $spare_pin_band}]] \
        west [list $die_x0 $die_y0 [expr {$core_x0 + $spare_pin_band}] $die_y1] \
        east [list [expr {$core_x1 - $spare_pin_band}] $die_y0 $die_x1 $die_y1]] $edge]
    }
  }

  proc point_inside {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6 && $y >= $y0 - 1e-6 && $y <= $y1 + 1e-6} {
        return 1
      }
    }
    return 0
  }

  # CLUSTERS FOUND
  # Every cluster that the place stage lists in spares.txt must stand at its
  # listed centre, and no other may appear.
  run_check spare_clusters {
    set listed [dict create]
    set stream [open $build/place/spares.txt]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set faults {}
    foreach line [lrange $lines 1 end] {
      if {[regexp {^spare_(\d{2,}) (\S+) (\S+)$} $line -> number x y]} {
        dict set listed $number [list $x $y]
      } else {
        lappend faults "unread line '$line' in spares.txt"
      }
    }
    if {![string match spares:* [lindex $lines 0]]} {
      lappend faults "spares.txt starts with '[lindex $lines 0]'"
    }
    dict for {number centre} $listed {
      if {![dict exists $outlines $number]} {
        lappend faults "spare_$number missing"
        continue
      }
      lassign [dict get $outlines $number] x0 y0 x1 y1
      lassign $centre x y
      if {abs(($x0 + $x1) / 2 - $x) > 0.002 || abs(($y0 + $y1) / 2 - $y) > 0.002} {
        lappend faults [format "spare_%s at (%.3f, %.3f) um, listed at (%.3f, %.3f)" $number \
          [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x $y]
      }
    }
    foreach number [dict keys $clusters] {
      if {![dict exists $listed $number]} {
        lappend faults "spare_$number not listed"
      }
    }
    set count 0
    set area 0.0
    dict for {number members} $clusters {
      foreach inst [dict values $members] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr count
      }
    }
    report_check spare_clusters [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] \
      [format "%d clusters of %d listed, %d cells, %.2f um2, %.2f%% of the level's %d logic cells; %d faults: %s" \
        [dict size $clusters] [dict size $listed] $count $area \
        [expr {100.0 * $count / max(1, [llength $logic_cells])}] [llength $logic_cells] [llength $faults] [lrange $faults 0 4]]
  }

  # KITS
  run_check spare_kits {
    set faults {}
    dict for {number members} $clusters {
      set prefix spare_$number
      foreach role [dict keys $members] {
        if {![dict exists $spare_masters $role]} {
          lappend faults "${prefix}_$role is not in the kit"
        }
      }
      dict for {role pattern} $spare_masters {
        if {![dict exists $members $role]} {
          lappend faults "${prefix}_$role missing"
          continue
        }
        set inst [dict get $members $role]
        set master [[$inst getMaster] getName]
        if {![string match $pattern $master]} {
          lappend faults "${prefix}_$role is $master"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          lappend faults "${prefix}_$role [$inst getPlacementStatus]"
        }
      }
      # Two abutting rows
      set rows [lsort -real -unique [lmap inst [dict values $members] {um [[$inst getBBox] yMin]}]]
      set tops [lsort -real -unique [lmap inst [dict values $members] {um [[$inst getBBox] yMax]}]]
      if {[llength $rows] != 2 || [llength $tops] != 2 || abs([lindex $tops 0] - [lindex $rows 1]) > 1e-6} {
        lappend faults "$prefix not in two abutting rows"
      }
    }
    report_check spare_kits [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] \
      "[dict size $clusters] clusters, each with [dict size $spare_masters] fixed cells of the kit in two abutting rows; [llength $faults] faults: [lrange $faults 0 4]"
  }

  # REACH
  # Manhattan distance from each logic cell's centre to the nearest
  # cluster's outline. Taps and fill are left out, since a fix never uses
  # them, and so are cells in the channels between blocks.
  run_check spare_reach {
    if {![dict size $outlines]} {
      report_check spare_reach 0 "no cluster for [llength $logic_cells] logic cells"
    } else {
      set checked 0
      set excepted 0
      set in_band 0
      set far {}
      set worst [dict create main {-1 {}} band {-1 {}}]
      foreach cell $logic_cells {
        lassign [box_um [$cell getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {[point_inside $x $y $channels]} {
          incr excepted
          continue
        }
        incr checked
        set zone main
        set limit $spare_reach
        if {[point_inside $x $y $bands]} {
          set zone band
          set limit $spare_band_reach
          incr in_band
        }
        set nearest Inf
        set nearest_cluster ""
        dict for {number outline} $outlines {
          lassign $outline cx0 cy0 cx1 cy1
          set distance [expr {max(0.0, $cx0 - $x, $x - $cx1) + max(0.0, $cy0 - $y, $y - $cy1)}]
          if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster spare_$number
          }
        }
        if {$nearest > [lindex [dict get $worst $zone] 0]} {
          dict set worst $zone [list $nearest [format "%s (%.2f, %.2f) to %s" [$cell getName] $x $y $nearest_cluster]]
        }
        if {$nearest > $limit + 1e-6} {
          lappend far [format "%s %.2f um" [$cell getName] $nearest]
        }
      }
      lassign [dict get $worst main] main_distance main_where
      lassign [dict get $worst band] band_distance band_where
      set band_text [expr {[llength $bands] ? [format ", %d in the pin-edge band within %.1f um, worst %.2f um at %s" \
        $in_band $spare_band_reach $band_distance $band_where] : ""}]
      report_check spare_reach [expr {$checked > 0 && [llength $far] == 0}] \
        [format "%d logic cells within %.1f um of %d clusters, worst %.2f um at %s%s; %d in channels excepted; %d out of reach: %s" \
          $checked $spare_reach [dict size $outlines] $main_distance $main_where $band_text $excepted \
          [llength $far] [lrange $far 0 4]]
    }
  }

  # KEEP-OUTS
  run_check spare_keepouts {
    set faults {}
    dict for {number outline} $outlines {
      foreach {kind boxes} [list "macro halo" $halos blockage $blockages channel $channels "pin-edge band" $bands] {
        foreach box $boxes {
          if {[overlaps $outline $box]} {
            lappend faults "spare_$number in a $kind"
          }
        }
      }
    }
    report_check spare_keepouts [expr {[dict size $outlines] > 0 && [llength $faults] == 0}] \
      [format "%d clusters against %d macro halos of %.1f um, %d placement blockages, %d channels and %d pin-edge bands of %.1f um; %d faults: %s" \
        [dict size $outlines] [llength $halos] $macro_halo [llength $blockages] [llength $channels] \
        [llength $bands] $spare_pin_band [llength $faults] [lrange $faults 0 4]]
  }

  # TIES
  # Each gate input is on the net that its own cluster's TIEHI or TIELO
  # alone drives, unless the mapping gives it a net.
  proc tie_net {members role pin} {
    if {![dict exists $members $role]} {
      return NULL
    }
    set iterm [[dict get $members $role] findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  run_check spare_ties {
    require_mapping
    set faults {}
    set inputs 0
    set unlisted 0
    set listed 0
    dict for {number members} $clusters {
      set prefix spare_$number
      set nets [dict create hi [tie_net $members tiehi H] lo [tie_net $members tielo L]]
      dict for {tie net} $nets {
        if {$net eq "NULL" || [$net getName] ne "${prefix}_$tie"} {
          lappend faults "${prefix}_tie$tie drives [net_name $net]"
          continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
          lappend faults "[$net getName] has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
        }
      }
      dict for {role tie} $spare_ties {
        if {![dict exists $members $role]} {
          continue
        }
        set inst [dict get $members $role]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          set target [mapped_net $inst $pin]
          if {$target ne ""} {
            incr listed
            if {[net_name $net] ne $target} {
              lappend faults "${prefix}_$role/$pin on [net_name $net], mapped to $target"
            }
            continue
          }
          if {[dict exists $used $number $role]} {
            incr unlisted
          } else {
            incr inputs
          }
          if {$net eq "NULL" || $net ne [dict get $nets $tie]} {
            lappend faults "${prefix}_$role/$pin on [net_name $net]"
          }
        }
      }
    }
    set detail "$inputs gate inputs of [dict size $clusters] clusters, each on its own cluster's tie net"
    if {$spare_map ne ""} {
      set detail "$inputs inputs of unused spares and $unlisted unlisted inputs of [dict size $mapped] used spares on their own cluster's tie nets, $listed inputs of used spares on the nets that the mapping gives"
    }
    report_check spare_ties [expr {$inputs > 0 && [llength $faults] == 0}] \
      "$detail; [llength $faults] faults: [lrange $faults 0 4]"
  }

  # OPEN OUTPUTS
  # A gate output has no load unless the mapping gives it a net, and a tie
  # net reaches only its own cluster's unmapped gate inputs and the
  # register's D.
  run_check spare_outputs {
    require_mapping
    set faults {}
    set outputs 0
    set listed 0
    dict for {number members} $clusters {
      set prefix spare_$number
      dict for {role tie} $spare_ties {
        if {![dict exists $members $role]} {
          continue
        }
        set inst [dict get $members $role]
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          set target [mapped_net $inst $pin]
          if {$target ne ""} {
            incr listed
            if {[net_name $net] ne $target} {
              lappend faults "${prefix}_$role/$pin drives [net_name $net], mapped to $target"
            }
            continue
          }
          incr outputs
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "${prefix}_$role/$pin drives [$net getName]"
          }
        }
      }
      foreach {role pin tie} {tiehi H hi tielo L lo} {
        set net [tie_net $members $role $pin]
        if {$net eq "NULL"} {
          lappend faults "${prefix}_$role has no net"
          continue
        }
        incr outputs
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set pin_name [[$iterm getMTerm] getName]
          if {[$inst getName] eq "${prefix}_$role"} {
            continue
          }
          set load_role [string range [$inst getName] [string length ${prefix}_] end]
          set own [expr {[string match ${prefix}_* [$inst getName]] && [dict exists $members $load_role]
            && [dict get $members $load_role] eq $inst}]
          set expected [expr {$own && [mapped_net $inst $pin_name] eq ""
            && (($tie eq "lo" && $load_role eq "reg" && $pin_name eq "D")
            || ([dict exists $spare_ties $load_role] && [dict get $spare_ties $load_role] eq $tie && [$iterm isInputSignal]))}]
          if {!$expected} {
            lappend faults "[$net getName] reaches [$inst getName]/$pin_name"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend faults "[$net getName] reaches port [$bterm getName]"
        }
      }
    }
    set detail "$outputs gate and tie outputs of [dict size $clusters] clusters open but for their own cluster's inputs"
    if {$spare_map ne ""} {
      set detail "$outputs gate and tie outputs of [dict size $clusters] clusters open but for their own cluster's unmapped inputs, $listed outputs of used spares on the nets that the mapping gives"
    }
    report_check spare_outputs [expr {$outputs > 0 && [llength $faults] == 0}] \
      "$detail; [llength $faults] faults: [lrange $faults 0 4]"
  }

  # DONT TOUCH
  # Gates, ties and tie nets are dont_touch, and the register is not, so
  # that the tree builder reaches it. A spare in use keeps its mark, since
  # the base layers under it are frozen.
  run_check spare_dont_touch {
    set faults {}
    set marked 0
    set marked_used 0
    dict for {number members} $clusters {
      dict for {role inst} $members {
        set touchable [expr {$role eq "reg"}]
        if {[$inst isDoNotTouch] == $touchable} {
          lappend faults "[$inst getName] [expr {$touchable ? "is" : "is not"}] dont_touch"
        } elseif {!$touchable} {
          incr marked
          if {[dict exists $used $number $role]} {
            incr marked_used
          }
        }
      }
      foreach {role pin} {tiehi H tielo L} {
        set net [tie_net $members $role $pin]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
          lappend faults "[$net getName] is not dont_touch"
        } elseif {$net ne "NULL"} {
          incr marked
        }
      }
    }
    set in_use [expr {$spare_map eq "" ? "" : ", $marked_used of them used spares"}]
    report_check spare_dont_touch [expr {$marked > 0 && [llength $faults] == 0}] \
      "$marked gates, ties and tie nets dont_touch$in_use, the registers not; [llength $faults] faults: [lrange $faults 0 4]"
  }

  # REGISTERS
  # D on the cluster's TIELO, SE from the port scan_en through buffers, the
  # clock from the port clk through its tree, and on a whole scan chain of clk.
  # A register in use has each pin that the mapping names on its net instead,
  # and stays on its chain.
  proc scan_enable_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {$inverted ? "" : [$bterm getName]}]
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_repeater $driver]} {
        return ""
      }
      if {[string match INV* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }
  run_check spare_registers {
    require_mapping
    set faults {}
    set chain_faults {}
    set registers 0
    set used_registers 0
    set listed 0
    set on_chains [dict create]
    dict for {index flops} $chain_members {
      foreach flop $flops {
        dict set on_chains $flop $index
      }
    }
    set chain_clocks [dict create {*}$scan_chains]
    dict for {number members} $clusters {
      if {![dict exists $members reg]} {
        continue
      }
      incr registers
      set register [dict get $members reg]
      set name [$register getName]
      if {[dict exists $used $number reg]} {
        incr used_registers
      }
      set listed_pins {}
      foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        set target [mapped_net $register $pin]
        if {$target ne ""} {
          lappend listed_pins $pin
          incr listed
          if {[net_name [$iterm getNet]] ne $target} {
            lappend faults "$name/$pin on [net_name [$iterm getNet]], mapped to $target"
          }
        }
      }
      set pins [dict create]
      foreach pin {D SE CLK} {
        set iterm [$register findITerm $pin]
        dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {"D" ni $listed_pins && ([dict get $pins D] eq "NULL" || [dict get $pins D] ne [tie_net $members tielo L])} {
        lappend faults "$name/D on [net_name [dict get $pins D]]"
      }
      if {"SE" ni $listed_pins && ([dict get $pins SE] eq "NULL" || [scan_enable_root [dict get $pins SE]] ne "scan_en")} {
        lappend faults "$name/SE on [net_name [dict get $pins SE]], not from scan_en"
      }
      set root [expr {[dict get $pins CLK] eq "NULL" ? "" : [clock_root [dict get $pins CLK]]}]
      if {"CLK" ni $listed_pins && $root ne "clk"} {
        lappend faults "$name clocked from '$root'"
      }
      if {![dict exists $on_chains $register]} {
        lappend chain_faults "$name on no chain"
      } else {
        set index [dict get $on_chains $register]
        if {$index ni $whole_chains || [dict get $chain_clocks $index] ne "clk"} {
          lappend chain_faults "$name on chain $index, which is broken or not of clk"
        }
      }
    }
    lappend faults {*}$chain_faults
    set chains [lsort -integer -unique [lmap register [dict keys $on_chains] {
      expr {[string match spare_* [$register getName]] ? [dict get $on_chains $register] : [continue]}
    }]]
    set in_use [expr {$spare_map eq "" ? "" : ", $used_registers of them in use with $listed pins on the nets that the mapping gives"}]
    report_check spare_registers [expr {$registers > 0 && [llength $faults] == 0}] \
      "$registers registers with D on their TIELO, SE on scan_en, clocked from clk and on the whole chains {$chains} of clk$in_use; [llength $faults] faults: [lrange $faults 0 4]"
  }
}

finish
