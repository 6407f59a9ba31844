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
if {[catch {
  source flow/scripts/read_lefs.tcl
  read_def $def
} message]} {
  report_check layout 0 "cannot read $def: $message"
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
      # A speed grade keeps the released core, so its starting utilization
      # is only reported.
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

finish
