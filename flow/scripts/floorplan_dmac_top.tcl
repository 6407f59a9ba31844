# MACROS BY NAME
set tiles {}
set stores {}
set lists {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "dmac_tile" && [regexp {tile(\d)} $name -> index]} {
    dict set tiles $index $inst
  }
  if {$master eq "fakeregfile_128x64" && [regexp {store(\d)} $name -> index]} {
    dict set stores $index $inst
  }
  if {$master eq "fakeregfile_64x64" && [regexp {list_([ab])} $name -> list]} {
    dict set lists $list $inst
  }
}
if {[dict size $tiles] != 4 || [dict size $stores] != 8 || [dict size $lists] != 2} {
  error "expected 4 tiles, 8 delta store SRAMs and 2 list SRAMs, found\
    [dict size $tiles], [dict size $stores] and [dict size $lists]"
}
proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of [dict get $tiles 0]] tile_width tile_height
lassign [size_of [dict get $stores 0]] store_width store_height
lassign [size_of [dict get $lists a]] list_width list_height

# OUTLINE
# The tiles set the size: three stand along the south edge and u_tile0
# stands above u_tile1, and u_tile3 fits under the notch with a strip of
# register stages above it. The L keeps its 1.5:1 bounding box.
set m $core_margin
set tiles_width [expr {3 * $tile_width + 2 * $tile_channel + 2 * $m}]
set tiles_height [expr {2 * $tile_height + $tile_channel + 2 * $m}]
set notch_clear_height [expr {($m + $tile_height + $notch_strip) / (1.0 - $notch_height)}]
set die_height [expr {max($tiles_width / $outline_aspect, $tiles_height, $notch_clear_height)}]
set die_height [expr {ceil($die_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {ceil($die_height * $outline_aspect / $site_width / 2) * 2 * $site_width}]
set notch_x [expr {round($die_width * (1.0 - $notch_width) / $site_width) * $site_width}]
set notch_y [expr {round($die_height * (1.0 - $notch_height) / $row_height) * $row_height}]

# The top's own logic and SRAMs must fit between u_tile0 and the notch.
set top_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmac_tile"} {
    set master [$inst getMaster]
    set top_area [expr {$top_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set top_area [expr {$top_area / $dbu / $dbu}]
set region_west [expr {$m + $tile_width}]
set region_south [expr {$m + $tile_height + $tile_channel}]
set region_area [expr {($notch_x - $region_west) * ($die_height - $m - $region_south)}]
puts [format "die %.2f x %.2f um, notch at (%.2f, %.2f), top logic and SRAMs %.1f um2 in %.1f um2 (%.3f)" \
  $die_width $die_height $notch_x $notch_y $top_area $region_area [expr {$top_area / $region_area}]]
if {$top_area / $region_area > $top_region_utilization} {
  error "the top's logic and SRAMs do not fit between u_tile0 and the notch"
}

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
    $m [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# TILES
# Tile origins sit on the M5 track pitch, so the port pins land on tracks,
# and round down, so no channel grows past its limit.
set tile_step [expr {floor(($tile_width + $tile_channel) / $track_pitch) * $track_pitch}]
set tile_rise [expr {floor(($tile_height + $tile_channel) / $track_pitch) * $track_pitch}]
set tile_x0 [expr {ceil($m / $track_pitch) * $track_pitch}]
set tile_y0 [expr {ceil($m / $track_pitch) * $track_pitch}]
foreach index {1 2 3} {
  set x [expr {$tile_x0 + ($index - 1) * $tile_step}]
  place_macro -macro_name [[dict get $tiles $index] getName] -location [list $x $tile_y0] -orientation R0 -exact
}

# u_tile0 is mirrored, so its port edge faces that of u_tile1 across the
# channel and every port edge opens onto one east-west channel.
place_macro -macro_name [[dict get $tiles 0] getName] -location [list $tile_x0 [expr {$tile_y0 + $tile_rise}]] \
  -orientation MX -exact
dict for {index tile} $tiles {
  $tile setPlacementStatus FIRM
}

# CHANNEL MOUTH
# Every bus to u_tile0 and u_tile1, and the readout of u_tile2 and u_tile3,
# enters the channel between them at its east end. Cells placed there take
# the lower layers that those buses need, so the placer keeps them out of
# the channel's east stretch.
set channel_east [expr {$tile_x0 + $tile_width}]
set mouth [list [expr {$channel_east - $mouth_length}] [expr {$tile_y0 + $tile_height}] \
  [expr {$channel_east + $tile_channel}] [expr {$tile_y0 + $tile_rise}]]
create_blockage -region $mouth -soft

# TOP SRAMS
# Two columns between u_tile0 and the notch, each a list SRAM at the channel
# and four delta store SRAMs above it. The west column faces east and the
# east column faces west, so the encoder sits between them, the lists feed
# the arbiter at the channel, and a strip along the notch is left to the
# stream input.
set column_south [expr {$tile_y0 + $tile_rise + 2 * $macro_halo}]
set west_column [expr {$tile_x0 + $tile_width + 2 * $macro_halo}]
set east_column [expr {$notch_x - $stream_strip - $store_width}]
set store_pitch [expr {ceil(($store_height + $sram_spacing) / $track_pitch) * $track_pitch}]
set list_pitch [expr {ceil(($list_height + $sram_spacing) / $track_pitch) * $track_pitch}]
if {$column_south + $list_pitch + 4 * $store_pitch > $die_height - $m} {
  error "the SRAM columns do not fit under the north edge"
}
place_on_grid [dict get $lists a] $west_column $column_south MY
place_on_grid [dict get $lists b] $east_column $column_south R0
foreach index {0 1 2 3} {
  set y [expr {$column_south + $list_pitch + $index * $store_pitch}]
  place_on_grid [dict get $stores $index] $west_column $y MY
  place_on_grid [dict get $stores [expr {$index + 4}]] $east_column $y R0
}

# PIN PLACEMENT
# Pins are placed one by one on tracks along a stretch of the outline, the
# shape reaching inwards from the edge. The router takes the notch as an
# obstruction, so pins on its edges stop a wide-metal spacing short of it.
set notch_pin_clearance 0.1
proc place_pin_row {ports edge from to} {
  global die_width die_height notch_x notch_y pin_layer_horizontal pin_layer_vertical track_pitch
  global notch_pin_clearance
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {round(($from + ($index + 0.5) * $step) / $track_pitch) * $track_pitch + 0.012}]
    switch $edge {
      west {set location [list 0.1 $along]; set layer $pin_layer_horizontal}
      notch_west {set location [list [expr {$notch_x - 0.1 - $notch_pin_clearance}] $along]; set layer $pin_layer_horizontal}
      notch_south {set location [list $along [expr {$notch_y - 0.1 - $notch_pin_clearance}]]; set layer $pin_layer_vertical}
      north {set location [list $along [expr {$die_height - 0.1}]]; set layer $pin_layer_vertical}
    }
    set size [expr {$layer eq $pin_layer_horizontal ? {0.2 0.024} : {0.024 0.2}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}
proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_property $port name}]]
}

# The output stream leaves on the west edge, in the channel between u_tile1
# and u_tile0 where the readout collects from every tile.
set channel_south [expr {$tile_y0 + $tile_height}]
place_pin_row [port_names {m_axis_*}] west $channel_south [expr {$channel_south + $tile_channel}]

# The input stream enters on both edges of the notch, next to the stream
# input unit at the notch's corner.
set stream_reach 40.0
place_pin_row [port_names {s_axis_tdata[*]}] notch_south $notch_x [expr {$notch_x + $stream_reach}]
place_pin_row [port_names {s_axis_tvalid s_axis_tuser* s_axis_tlast s_axis_tready isp_clk isp_rst_n}] \
  notch_west $notch_y [expr {$notch_y + $stream_reach / 4}]

# Clock, reset and test pins enter from the north over the top's own logic.
place_pin_row [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}] north \
  [expr {$west_column + $store_width}] $east_column

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
