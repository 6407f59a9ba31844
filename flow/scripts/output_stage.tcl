# OUTPUT STAGE
# A level whose settings name output_stage_ports keeps the last register stage
# of those ports beside them: the registers that start every path to the
# ports, and the cells between those registers and the ports, are the
# members of a region at the core's edge by the ports. The stage is found by
# query on the timing graph, so no instance name is written down.
#
# Settings:
#   output_stage_ports   port patterns of the output stage
#   output_stage_length  depth of the region from the core's edge, in um
#   macro_halo           room kept free around each macro, in um
#
# The region spans the ports' stretch of the edge and widens to the macros on
# either side of it, less their halo, so it fills the channel that the ports
# open onto.

# The cells on the paths to the ports, the registers that start them
# included: every cell in the ports' fan-in, which stops at the registers'
# clock pins. The query names the ports themselves by an empty instance.
proc output_stage_members {} {
  global output_stage_ports
  set block [ord::get_db_block]
  set members {}
  foreach cell [get_fanin -to [get_ports $output_stage_ports] -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "output stage: no instance $name"
    }
    lappend members $inst
  }
  return $members
}

proc output_stage_region {} {
  global output_stage_ports output_stage_length macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # The ports' stretch of the edge; they must all stand on one edge.
  set edges {}
  set along {}
  foreach port [get_ports $output_stage_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$core xMin]} {
        lappend edges west; lappend along $y
      } elseif {$x >= [$core xMax]} {
        lappend edges east; lappend along $y
      } else {
        error "output stage: port [get_full_name $port] is not on the west or east edge"
      }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "output stage: the ports stand on more than one edge ($edges)"
  }
  set depth [expr {round($output_stage_length * $dbu)}]
  if {$edges eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $depth}]
  }

  # Across the edge: from the nearest macro below the ports to the nearest
  # above them, each less its halo, within the core.
  set low [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]
  set halo [expr {round($macro_halo * $dbu)}]
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    if {[$box yMax] <= $low} {
      set y0 [expr {max($y0, [$box yMax] + $halo)}]
    } elseif {[$box yMin] >= $high} {
      set y1 [expr {min($y1, [$box yMin] - $halo)}]
    } else {
      error "output stage: macro [$inst getName] stands in front of the ports"
    }
  }
  # Whole rows only.
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set y0 [expr {[$core yMin] + int(ceil(($y0 - [$core yMin]) / double($row_height))) * $row_height}]
  set y1 [expr {[$core yMin] + int(floor(($y1 - [$core yMin]) / double($row_height))) * $row_height}]
  if {$y1 <= $y0} {
    error "output stage: no row between the macros beside the ports"
  }

  set region [odb::dbRegion_create $block output_stage]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  odb::dbGroup_create $region output_stage
  set added [output_stage_group]
  puts [format "output stage: %d cells in (%.3f %.3f) (%.3f %.3f) um" $added \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Puts every cell of the stage that the group lacks into it, such as the port
# buffers that come after the region, and returns how many it put in.
proc output_stage_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup output_stage]
  if {$group eq "NULL"} {
    error "output stage: the region is not made yet"
  }
  set added 0
  foreach inst [output_stage_members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    } elseif {[[$inst getGroup] getName] ne "output_stage"} {
      error "output stage: [$inst getName] is in group [[$inst getGroup] getName]"
    }
  }
  return $added
}
