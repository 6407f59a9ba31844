# SRAMS BY NAME
set banks {}
set weights {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64" && [regexp {bank(\d)_ram(\d)} [$inst getName] -> bank word]} {
    dict set banks $bank $word $inst
  }
  if {$master eq "fakeram_256x64" && [regexp {weight_([ab])} [$inst getName] -> list]} {
    dict set weights $list $inst
  }
}
if {[dict size $banks] != 4 || [dict size $weights] != 2} {
  error "expected 4 banks of three SRAMs and 2 weight SRAMs, found banks {[dict keys $banks]} and weights {[dict keys $weights]}"
}
dict for {bank words} $banks {
  if {[dict size $words] != 3} {
    error "bank $bank has [dict size $words] SRAMs"
  }
}
set bank_master [[dict get $banks 0 0] getMaster]
set sram_width [expr {[$bank_master getWidth] / double($dbu)}]
set sram_height [expr {[$bank_master getHeight] / double($dbu)}]
set weight_master [[dict get $weights a] getMaster]
set weight_width [expr {[$weight_master getWidth] / double($dbu)}]
set weight_height [expr {[$weight_master getHeight] / double($dbu)}]

# CORE SIZE
# Utilization counts the synthesized cells and the macros, before scan flops
# and taps are added.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * double([$master getHeight])}]
}
set netlist_area [expr {$netlist_area / $dbu / $dbu}]
set core_area [expr {$netlist_area / $core_utilization}]

# The south edge holds two banks as three back-to-back pairs between the
# west and east bank columns, with a logic channel at every pin edge.
set min_width [expr {8 * $sram_width + 4 * $logic_channel}]
set min_height [expr {max(3 * $sram_height, $sram_height + $logic_channel + $weight_height + $port_clearance)}]
set core_width [expr {max(sqrt($core_area / $core_aspect), $min_width)}]
set core_height [expr {max($core_area / $core_width, $min_height)}]
set core_width [expr {max($core_area / $core_height, $min_width)}]
set core_width [expr {round($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {round($core_height / $row_height / 2) * 2 * $row_height}]
# A grade that drops into the released top keeps the released core, and
# its utilization follows its own netlist.
if {[info exists fixed_core_sites]} {
  lassign $fixed_core_sites sites rows
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
}
puts [format "netlist area %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $netlist_area $core_width $core_height [expr {$netlist_area / $core_width / $core_height}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Stacked and paired SRAMs step by their size and a spacing rounded up to
# the placement grid, from the core's lower left corner. SRAMs that stand a
# few nm apart break the wide-metal spacing between their obstructions.
set x0 $core_margin
set y0 $core_margin
set stack_pitch [expr {ceil(($sram_height + $sram_spacing) / $track_pitch) * $track_pitch}]
set pair_step [expr {ceil(($sram_width + $sram_spacing) / $site_width) * $site_width}]

# Bank 0 stands on the west edge facing east and bank 3 on the east edge
# facing west, each stacked from the south corner.
foreach word {0 1 2} {
  place_on_grid [dict get $banks 0 $word] $x0 [expr {$y0 + $word * $stack_pitch}] MY
  place_on_grid [dict get $banks 3 $word] [expr {$x0 + $core_width - $sram_width}] [expr {$y0 + $word * $stack_pitch}] R0
}

# Banks 1 and 2 stand along the south edge as three back-to-back pairs with
# equal channels between them. Two SRAMs of each bank face each other across
# a channel of its own, which holds its adders, and the third faces an outer
# channel shared with bank 0 or bank 3.
set pair_width [expr {2 * $sram_width}]
set channel [expr {($core_width - 8 * $sram_width) / 4.0}]
set slot 0
foreach bank {1 2} {
  foreach word {0 1 2} {
    set pair [expr {$slot / 2}]
    set pair_x [expr {$x0 + $sram_width + ($pair + 1) * $channel + $pair * $pair_width}]
    if {$slot % 2 == 0} {
      place_on_grid [dict get $banks $bank $word] $pair_x $y0 R0
    } else {
      place_on_grid [dict get $banks $bank $word] [expr {$pair_x + $pair_step}] $y0 MY
    }
    incr slot
  }
}

# The weight SRAMs stand back to back under the port edge, list A facing its
# multipliers in the west half and list B in the east half.
set weight_y [expr {$y0 + $core_height - $port_clearance - $weight_height}]
place_on_grid [dict get $weights a] [expr {$x0 + $core_width / 2 - $weight_width}] $weight_y R0
place_on_grid [dict get $weights b] [expr {$x0 + $core_width / 2 - $weight_width + ceil(($weight_width + $sram_spacing) / $site_width) * $site_width}] $weight_y MY

# PIN PLACEMENT
# Every port is on the north edge, in five groups that follow the data flow
# from west to east: list A, readout, control and clock, weight data, list B.
# Each bus keeps its bits in order, so the top's channel wiring does not
# cross itself at any of the four tiles.
set die_width [expr {$core_width + 2 * $core_margin}]
set pin_plan {
  0.03 0.25 {bc_a_*}
  0.25 0.42 {ro_valid ro_data*}
  0.42 0.58 {clk rst_n tile_id* cfg_wr_valid cfg_wr_tile* cfg_wr_col* cfg_clear_* cfg_ro_* scan_* test_mode}
  0.58 0.75 {cfg_wr_data*}
  0.75 0.97 {bc_b_*}
}
set planned {}
foreach {from to patterns} $pin_plan {
  set names [lsort -dictionary [lmap port [get_ports $patterns] {get_property $port name}]]
  set region [format "top:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
  set_io_pin_constraint -region $region -pin_names $names
  lappend planned {*}$names
  foreach bus [lsort -unique [lmap name $names {regsub {\[\d+\]$} $name {}}]] {
    set bits [lsort -dictionary [lmap port [get_ports -quiet $bus\[*\]] {get_property $port name}]]
    if {[llength $bits] > 1} {
      set_io_pin_constraint -group -order -pin_names $bits
    }
  }
}
set unplanned [lmap port [get_ports *] {
  set name [get_property $port name]
  expr {$name in $planned ? [continue] : $name}
}]
if {[llength $unplanned]} {
  error "ports without a place in the pin plan: $unplanned"
}
# A grade that drops into the released top keeps the released pins.
if {[info exists pin_template]} {
  source $pin_template
  set unplaced [lmap bterm [$block getBTerms] {
    expr {[llength [$bterm getBPins]] || [$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  if {[llength $unplaced]} {
    error "ports that the pin template leaves out: $unplaced"
  }
} else {
  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing \
    -corner_avoidance $core_margin
}
