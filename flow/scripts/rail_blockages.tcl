# The core's straps stop at each SRAM's halo, so a row along an SRAM edge can
# hold a stretch of rail that reaches the straps only at its two ends. Such a
# stretch longer than rail_feed_span (or an end stub longer than half of it)
# gets a placement blockage over both rows that share the rail, so that no
# cell draws its current from the middle of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($rail_feed_span * $dbu)}]
set half_row [[[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t] getHeight]
set rail_layer [[ord::get_db_tech] findLayer M2]
set blocked 0

# Taps and end caps already stand in the rows, so the blockage leaves them out.
proc rail_blockage {block x1 y1 x2 y2} {
  set cuts {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend cuts [list [$box xMin] [$box xMax]]
    }
  }
  set from $x1
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut left right
    if {$left > $from} {
      odb::dbBlockage_create $block $from $y1 $left $y2
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < $x2} {
    odb::dbBlockage_create $block $from $y1 $x2 $y2
  }
}

foreach net_name {VDD VSS} {
  set rails {}
  set feeds [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq [$rail_layer getName]} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend feeds $y [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[$box getTechLayer] eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail left right y
    set points {}
    if {[dict exists $feeds $y]} {
      foreach x [lsort -integer [dict get $feeds $y]] {
        if {$x >= $left && $x <= $right} {
          lappend points $x
        }
      }
    }
    if {![llength $points]} {
      set stretches [list [list $left $right [expr {$right - $left}]]]
    } else {
      set stretches [list [list $left [lindex $points 0] [expr {2 * ([lindex $points 0] - $left)}]]]
      foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend stretches [list $from $to [expr {$to - $from}]]
      }
      lappend stretches [list [lindex $points end] $right [expr {2 * ($right - [lindex $points end])}]]
    }
    foreach stretch $stretches {
      lassign $stretch from to length
      if {$length > $span_limit} {
        rail_blockage $block $from [expr {$y - $half_row}] $to [expr {$y + $half_row}]
        incr blocked
        puts [format "rail blockage: %s rail at y %.3f um, %.3f to %.3f um" $net_name \
          [expr {$y / double($dbu)}] [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
      }
    }
  }
}
puts "rail blockages: $blocked stretches longer than $rail_feed_span um between feeds"
