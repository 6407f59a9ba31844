# SPARE CELLS
# Clusters of spare cells for a metal-only fix, on a grid over the level's
# rows, once placement has legalized the logic and the scan chains are
# stitched. Each spare register goes into a chain of clk. The
# specification's section Release 2.1, Spare cells gives the plan. Settings
# (the grade's configurations):
#   spare_reach          every cell with a signal pin lies within this
#                        Manhattan distance (um) of a cluster's outline, those
#                        in the top's channels between blocks excepted
#   spare_pin_band       depth (um) of the band along each edge that holds
#                        signal pins, kept free of clusters (tile)
#   spare_band_reach     the reach for cells inside that band, where
#                        the macros beneath it may leave no place in
#                        spare_reach
#   spare_channel_width  widest gap (um) between two blocks that counts as a
#                        channel, kept free of clusters and out of the
#                        reach (top)
# Every place comes from a query of the rows, the fixed cells, the macros'
# halos and the placement blockages. The clusters are written to
# $build/place/spares.txt.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# THE KIT
# Two rows of equal width, each cell with the tie that its inputs take (hi,
# lo, or - for the ties themselves). The register's master is the level's
# most common scan flop, found below.
set spare_kit {
  {
    {reg REGISTER lo} {tiehi TIEHIx1_ASAP7_75t_R -} {tielo TIELOx1_ASAP7_75t_R -}
    {nand2_0 NAND2x1_ASAP7_75t_R hi} {nand2_1 NAND2x1_ASAP7_75t_R hi}
    {inv_0 INVx1_ASAP7_75t_R lo} {inv_1 INVx1_ASAP7_75t_R lo}
  }
  {
    {nor2_0 NOR2x1_ASAP7_75t_R lo} {nor2_1 NOR2x1_ASAP7_75t_R lo} {buf BUFx2_ASAP7_75t_R lo}
    {aoi22 AOI22x1_ASAP7_75t_R hi} {oai22 OAI22x1_ASAP7_75t_R lo} {xnor2 XNOR2x1_ASAP7_75t_R lo}
  }
}
if {![info exists spare_pin_band]} {
  set spare_pin_band 0.0
}
if {![info exists spare_band_reach]} {
  set spare_band_reach $spare_reach
}
if {![info exists spare_channel_width]} {
  set spare_channel_width 0.0
}

# The level's own scan flop: the most common scan master in the netlist.
set spare_flop_counts [dict create]
foreach inst [$spare_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict incr spare_flop_counts $master
  }
}
if {![dict size $spare_flop_counts]} {
  error "spares: no scan flop in the netlist"
}
set spare_register [lindex [lsort -stride 2 -index 1 -integer -decreasing $spare_flop_counts] 0]
set spare_kit [string map [list REGISTER $spare_register] $spare_kit]

# Each kit row's width, which must be the same for both rows.
set spare_widths {}
foreach kit_row $spare_kit {
  set width 0
  foreach entry $kit_row {
    set master [[ord::get_db] findMaster [lindex $entry 1]]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $entry 1]"
    }
    incr width [$master getWidth]
  }
  lappend spare_widths $width
}
set spare_width [tcl::mathfunc::max {*}$spare_widths]

set spare_height [expr {2 * [[[lindex [$spare_block getRows] 0] getBBox] getDY]}]

# Manhattan distance from a point to the outline of a cluster centred at
# (cx, cy).
proc spare_distance {px py cx cy} {
  global spare_width spare_height
  set dx [expr {max(0.0, abs($px - $cx) - $spare_width / 2.0)}]
  set dy [expr {max(0.0, abs($py - $cy) - $spare_height / 2.0)}]
  return [expr {$dx + $dy}]
}

# KEEP-OUTS
# Rectangles in database units: fixed cells (taps, macros and blocks, the
# macros with their halo), placement blockages, the channels between blocks
# and the pin-edge band.
proc spare_um {value} {
  global spare_dbu
  return [expr {round($value * $spare_dbu)}]
}
set spare_halo [spare_um $macro_halo]
set spare_obstacles {}
set spare_blocks {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    lassign $rect x1 y1 x2 y2
    set rect [list [expr {$x1 - $spare_halo}] [expr {$y1 - $spare_halo}] [expr {$x2 + $spare_halo}] [expr {$y2 + $spare_halo}]]
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend spare_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend spare_obstacles $rect
}
set spare_blockages {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend spare_obstacles {*}$spare_blockages

# Channels: the gap between two blocks that face each other over at most
# spare_channel_width.
set spare_channels {}
set channel_limit [spare_um $spare_channel_width]
foreach a $spare_blocks {
  foreach b $spare_blocks {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set xo1 [expr {max($ax1, $bx1)}]
    set xo2 [expr {min($ax2, $bx2)}]
    set yo1 [expr {max($ay1, $by1)}]
    set yo2 [expr {min($ay2, $by2)}]
    if {$xo2 > $xo1 && $by1 > $ay2 && $by1 - $ay2 <= $channel_limit} {
      lappend spare_channels [list $xo1 $ay2 $xo2 $by1]
    }
    if {$yo2 > $yo1 && $bx1 > $ax2 && $bx1 - $ax2 <= $channel_limit} {
      lappend spare_channels [list $ax2 $yo1 $bx1 $yo2]
    }
  }
}
lappend spare_obstacles {*}$spare_channels

# Pin-edge band: along each die edge that holds a signal pin.
set spare_band_rects {}
if {$spare_pin_band > 0} {
  set die [$spare_block getDieArea]
  set band [spare_um $spare_pin_band]
  set core [$spare_block getCoreArea]
  set edges [dict create]
  foreach bterm [$spare_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {dict set edges north 1}
    if {[$box yMin] <= [$die yMin]} {dict set edges south 1}
    if {[$box xMin] <= [$die xMin]} {dict set edges west 1}
    if {[$box xMax] >= [$die xMax]} {dict set edges east 1}
  }
  foreach edge [dict keys $edges] {
    switch $edge {
      north {lappend spare_band_rects [list [$die xMin] [expr {[$core yMax] - $band}] [$die xMax] [$die yMax]]}
      south {lappend spare_band_rects [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] + $band}]]}
      west {lappend spare_band_rects [list [$die xMin] [$die yMin] [expr {[$core xMin] + $band}] [$die yMax]]}
      east {lappend spare_band_rects [list [expr {[$core xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]}
    }
  }
  puts "spares: pin-edge band of $spare_pin_band um along [dict keys $edges]"
}
lappend spare_obstacles {*}$spare_band_rects

# FREE STRETCHES OF EACH ROW
# Each row's stretch less every keep-out that overlaps it.
proc spare_subtract {intervals from to} {
  set result {}
  foreach interval $intervals {
    lassign $interval lo hi
    if {$to <= $lo || $from >= $hi} {
      lappend result $interval
      continue
    }
    if {$from > $lo} {
      lappend result [list $lo $from]
    }
    if {$to < $hi} {
      lappend result [list $to $hi]
    }
  }
  return $result
}
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach rect $spare_obstacles {
    lassign $rect x1 y1 x2 y2
    if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
      set free [spare_subtract $free $x1 $x2]
    }
  }
  lassign [$row getOrigin] origin_x
  lappend spare_rows [dict create row $row y [$box yMin] top [$box yMax] lo [$box xMin] hi [$box xMax] \
    origin $origin_x site [[$row getSite] getWidth] free $free]
}
set spare_rows [lsort -integer -index 3 $spare_rows]
set spare_row_count [llength $spare_rows]

# Pairs of rows, one on top of the other, on the same site grid.
set spare_pairs {}
for {set i 0} {$i < $spare_row_count} {incr i} {
  set a [lindex $spare_rows $i]
  for {set j [expr {$i + 1}]} {$j < $spare_row_count} {incr j} {
    set b [lindex $spare_rows $j]
    if {[dict get $b y] > [dict get $a top]} {
      break
    }
    if {[dict get $b y] != [dict get $a top]} {
      continue
    }
    if {[dict get $b hi] <= [dict get $a lo] || [dict get $b lo] >= [dict get $a hi]} {
      continue
    }
    if {([dict get $b origin] - [dict get $a origin]) % [dict get $a site] != 0} {
      continue
    }
    lappend spare_pairs [list $i $j]
  }
}

proc spare_intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# The legal place nearest to a point: the pair of rows and the left end of
# the cluster, on the site grid, and its distance from the point to the
# cluster's centre. Empty if there is none.
proc spare_nearest {px py} {
  global spare_rows spare_pairs spare_width
  set best {}
  set best_distance Inf
  foreach pair $spare_pairs {
    lassign $pair i j
    set a [lindex $spare_rows $i]
    set b [lindex $spare_rows $j]
    set cy [dict get $a top]
    if {[spare_distance $px $py $px $cy] >= $best_distance} {
      continue
    }
    set site [dict get $a site]
    set origin [dict get $a origin]
    foreach interval [spare_intersect [dict get $a free] [dict get $b free]] {
      lassign $interval lo hi
      set first [expr {$origin + int(ceil(($lo - $origin) / double($site))) * $site}]
      set last [expr {$origin + int(floor(($hi - $spare_width - $origin) / double($site))) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$origin + round(($px - $spare_width / 2.0 - $origin) / double($site)) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [spare_distance $px $py [expr {$x + $spare_width / 2.0}] $cy]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $i $j $x $distance]
      }
    }
  }
  return $best
}

# LOGIC IN REACH
# Distance in grid steps from each 1 um square of the die to the nearest
# cell with a signal pin, by a forward and a backward sweep. Taps and fill
# have none, so rows that hold nothing else need no cluster.
set spare_step [spare_um 1.0]
set spare_die [$spare_block getDieArea]
set spare_columns [expr {([$spare_die xMax] - [$spare_die xMin]) / $spare_step + 1}]
set spare_lines [expr {([$spare_die yMax] - [$spare_die yMin]) / $spare_step + 1}]
set spare_logic_distance [lrepeat [expr {$spare_columns * $spare_lines}] [expr {$spare_columns + $spare_lines}]]
proc spare_grid_index {x y} {
  global spare_die spare_step spare_columns
  return [expr {(($y - [$spare_die yMin]) / $spare_step) * $spare_columns + ($x - [$spare_die xMin]) / $spare_step}]
}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [$inst getBBox]
      lset spare_logic_distance [spare_grid_index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 0
      break
    }
  }
}
for {set k 0} {$k < $spare_columns * $spare_lines} {incr k} {
  set distance [lindex $spare_logic_distance $k]
  if {$k % $spare_columns > 0} {
    set distance [expr {min($distance, [lindex $spare_logic_distance [expr {$k - 1}]] + 1)}]
  }
  if {$k >= $spare_columns} {
    set distance [expr {min($distance, [lindex $spare_logic_distance [expr {$k - $spare_columns}]] + 1)}]
  }
  lset spare_logic_distance $k $distance
}
for {set k [expr {$spare_columns * $spare_lines - 1}]} {$k >= 0} {incr k -1} {
  set distance [lindex $spare_logic_distance $k]
  if {$k % $spare_columns < $spare_columns - 1} {
    set distance [expr {min($distance, [lindex $spare_logic_distance [expr {$k + 1}]] + 1)}]
  }
  if {$k < $spare_columns * ($spare_lines - 1)} {
    set distance [expr {min($distance, [lindex $spare_logic_distance [expr {$k + $spare_columns}]] + 1)}]
  }
  lset spare_logic_distance $k $distance
}

# SAMPLES
# A point every micron along each row's centre line with a cell of logic in
# reach, so that every such cell, the buffers of later stages beside it
# included, is reached. The channels between blocks are left out. The
# clusters are placed so that each sample lies within the reach less 0.6 um
# of a cluster's outline, so every cell centre, at most 0.5 um from a
# sample, is within the reach. The grid's distance may fall short of the
# true one by 2 um, and a sample is kept where it could be in reach.
set spare_limit [expr {[spare_um $spare_reach] - [spare_um 0.6]}]
set spare_band_limit [expr {[spare_um $spare_band_reach] - [spare_um 0.6]}]
set spare_samples {}
set spare_sample_limits {}
set spare_empty_samples 0
proc spare_inside {x y rects} {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
foreach entry $spare_rows {
  set y [expr {([dict get $entry y] + [dict get $entry top]) / 2}]
  for {set x [expr {[dict get $entry lo] + $spare_step / 2}]} {$x < [dict get $entry hi]} {incr x $spare_step} {
    if {[spare_inside $x $y $spare_channels]} {
      continue
    }
    set limit [expr {[spare_inside $x $y $spare_band_rects] ? $spare_band_limit : $spare_limit}]
    if {([lindex $spare_logic_distance [spare_grid_index $x $y]] - 2) * $spare_step > $limit} {
      incr spare_empty_samples
      continue
    }
    lappend spare_samples $x $y
    lappend spare_sample_limits $limit
  }
}
set spare_sample_count [expr {[llength $spare_samples] / 2}]
set spare_covered [lrepeat $spare_sample_count 0]

# PLACING A CLUSTER
set spare_clusters {}
proc spare_net {name} {
  global spare_block
  set net [$spare_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $spare_block $name]
  }
  return $net
}
proc spare_place {place} {
  global spare_rows spare_kit spare_block spare_clusters spare_width spare_samples spare_covered spare_sample_limits
  lassign $place i j x
  set index [llength $spare_clusters]
  set prefix [format "spare_%02d" $index]
  set hi [spare_net ${prefix}_hi]
  set lo [spare_net ${prefix}_lo]
  set clock [[$spare_block findBTerm clk] getNet]
  set scan_enable [[$spare_block findBTerm scan_en] getNet]
  foreach row_index [list $i $j] kit_row $spare_kit {
    set row [lindex $spare_rows $row_index]
    set cursor $x
    foreach entry $kit_row {
      lassign $entry role master_name tie
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_$role]
      $inst setOrient [[dict get $row row] getOrient]
      $inst setLocation $cursor [dict get $row y]
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      switch $role {
        tiehi {[$inst findITerm H] connect $hi}
        tielo {[$inst findITerm L] connect $lo}
        reg {
          [$inst findITerm D] connect $lo
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SE] connect $scan_enable
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
            }
          }
          $inst setDoNotTouch 1
        }
      }
      if {$role in {tiehi tielo}} {
        $inst setDoNotTouch 1
      }
    }
    # The cluster's stretch is no longer free.
    dict set row free [spare_subtract [dict get $row free] $x [expr {$x + $spare_width}]]
    lset spare_rows $row_index $row
  }
  # The tie nets are fixed once connected.
  $hi setDoNotTouch 1
  $lo setDoNotTouch 1
  set cx [expr {$x + $spare_width / 2.0}]
  set cy [dict get [lindex $spare_rows $i] top]
  lappend spare_clusters [list $prefix $cx $cy]
  # Samples that the cluster reaches.
  set k 0
  foreach {sx sy} $spare_samples {
    if {[spare_distance $sx $sy $cx $cy] <= [lindex $spare_sample_limits $k]} {
      lset spare_covered $k 1
    }
    incr k
  }
}

# PIN-EDGE BAND
# The band's sites have the least to spare, so each of them that no cluster
# reaches yet gets one at the legal place nearest to it, ahead of the grid.
set band_clusters 0
for {set k 0} {$k < $spare_sample_count} {incr k} {
  if {[lindex $spare_covered $k] || [lindex $spare_sample_limits $k] != $spare_band_limit ||
      $spare_band_limit == $spare_limit} {
    continue
  }
  lassign [lrange $spare_samples [expr {2 * $k}] [expr {2 * $k + 1}]] sx sy
  set place [spare_nearest $sx $sy]
  if {![llength $place] || [lindex $place 3] > $spare_band_limit} {
    error "spares: no legal place within reach of ([expr {$sx / double($spare_dbu)}], [expr {$sy / double($spare_dbu)}]) um"
  }
  spare_place $place
  incr band_clusters
}

# THE GRID
# Diamonds of radius r cover the plane from the points (i r, j r) with i + j
# even, r being the reach less the margin, measured here from the cluster's
# centre. A grid point with no sample in its reach, or with every such
# sample reached already, is left out; the rest take the nearest legal
# place.
set core [$spare_block getCoreArea]
set pitch $spare_limit
set lattice {}
for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax] + $pitch} {incr j} {
  for {set i [expr {$j % 2}]} {[$core xMin] + $i * $pitch <= [$core xMax] + $pitch} {incr i 2} {
    lappend lattice [expr {[$core xMin] + $i * $pitch}] [expr {[$core yMin] + $j * $pitch}]
  }
}
set grid_points 0
foreach {px py} $lattice {
  set reached 0
  set k 0
  foreach {sx sy} $spare_samples {
    if {![lindex $spare_covered $k] && abs($sx - $px) + abs($sy - $py) <= $pitch} {
      set reached 1
      break
    }
    incr k
  }
  if {!$reached} {
    continue
  }
  set place [spare_nearest $px $py]
  if {![llength $place]} {
    error "spares: no legal place for the grid point ([expr {$px / double($spare_dbu)}], [expr {$py / double($spare_dbu)}]) um"
  }
  spare_place $place
  incr grid_points
}

# HOLES
# Where a grid point had to move, samples may be out of reach: each first
# such sample gets a cluster at the legal place nearest to it.
set added 0
for {set k 0} {$k < $spare_sample_count} {incr k} {
  if {[lindex $spare_covered $k]} {
    continue
  }
  lassign [lrange $spare_samples [expr {2 * $k}] [expr {2 * $k + 1}]] sx sy
  set place [spare_nearest $sx $sy]
  if {![llength $place] || [lindex $place 3] > [lindex $spare_sample_limits $k]} {
    error "spares: no legal place within reach of ([expr {$sx / double($spare_dbu)}], [expr {$sy / double($spare_dbu)}]) um"
  }
  spare_place $place
  incr added
}

# SCAN CHAINS
# Each spare register goes into a chain of clk just ahead of the nearest
# register of the chains: it takes that register's scan input net, and
# drives its scan input.
set chain_flops {}
foreach inst [$spare_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq "NULL" || [clock_root [[$inst findITerm CLK] getNet]] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend chain_flops [list $inst $x $y]
}
foreach cluster $spare_clusters {
  lassign $cluster prefix cx cy
  set best {}
  set best_distance Inf
  foreach entry $chain_flops {
    lassign $entry inst x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "spares: no register on a chain of clk"
  }
  set register [$spare_block findInst ${prefix}_reg]
  set next_input [$best findITerm SI]
  set net [$next_input getNet]
  $next_input disconnect
  [$register findITerm SI] connect $net
  set output [odb::dbNet_create $spare_block scan_${prefix}_reg]
  [$register findITerm QN] connect $output
  $next_input connect $output
}

# REPORT
set cells [expr {[llength $spare_clusters] * [llength [concat {*}$spare_kit]]}]
set area 0.0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $spare_dbu / $spare_dbu}]
  }
}
set report [open $build/place/spares.txt w]
puts $report [format "spares: %d clusters (%d for the pin-edge band, %d on grid points, %d for holes), %d cells, %.2f um2, register %s, reach %.1f um (%.1f um in the pin-edge band) over %d row samples with logic in reach (%d without left out)" \
  [llength $spare_clusters] $band_clusters $grid_points $added $cells $area $spare_register $spare_reach $spare_band_reach $spare_sample_count $spare_empty_samples]
foreach cluster $spare_clusters {
  lassign $cluster prefix cx cy
  puts $report [format "%s %.3f %.3f" $prefix [expr {$cx / $spare_dbu}] [expr {$cy / double($spare_dbu)}]]
}
close $report
puts [format "spares: %d clusters (%d for the pin-edge band, %d on grid points, %d for holes), %d cells, %.2f um2, register %s" \
  [llength $spare_clusters] $band_clusters $grid_points $added $cells $area $spare_register]
