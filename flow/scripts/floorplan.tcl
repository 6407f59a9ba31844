set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/floorplan

# TECHNOLOGY AND CELLS
source flow/scripts/read_lefs.tcl
set corner slow
source flow/scripts/read_views.tcl

# NETLIST AND CONSTRAINTS
read_verilog $build/synth/netlist.v
link_design $level
read_sdc $sdc_file

# OUTLINE, MACROS AND PINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Macro origins sit on the site grid in x and on the M4 track pitch in y, so
# SRAM pins land on tracks. A location that rounds out of the core steps back.
set track_pitch 0.048
proc on_grid {value grid low high size} {
  set value [expr {round($value / $grid) * $grid}]
  if {$value < $low - 1e-6} {
    set value [expr {$value + $grid}]
  }
  if {$value + $size > $high + 1e-6} {
    set value [expr {$value - $grid}]
  }
  return $value
}
proc place_on_grid {inst x y orientation} {
  global dbu site_width track_pitch
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [on_grid $x $site_width [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] $width]
  set y [on_grid $y $track_pitch [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

source flow/scripts/floorplan_$level.tcl

# TAPS
tapcell \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# SCAN FLOPS
source flow/scripts/scan_swap.tcl

# POWER GRID
source flow/scripts/power_grid.tcl
if {[info exists rail_feed_span]} {
  source flow/scripts/rail_blockages.tcl
}

# OUTPUT
report_design_area
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
