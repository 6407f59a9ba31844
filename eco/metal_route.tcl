# Routes the new connections of a metal-only change in a session of their
# own: every net that the mapping leaves alone is held as special wiring, so
# the router can neither move it nor route over it as its own.
set start $::env(ECO_START)
set map_file $::env(ECO_MAP)
set tile_lef $::env(ECO_TILE_LEF)
set out $::env(ECO_OUT)
set level dmac_top
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $out

# The change is routed on these layers alone, so that the masks from V5 up
# stay as they are.
set eco_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5}
set eco_bottom M2
set eco_top M5

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_lef $tile_lef
read_def $start
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Shapes of a net's wiring: {layer xmin ymin xmax ymax} for wires and
# patches, {via name x y} for vias
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_layers {shapes} {
  set layers {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      set via [[ord::get_db_tech] findVia [lindex $shape 1]]
      if {$via == "NULL"} {
        set via [[ord::get_db_block] findVia [lindex $shape 1]]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [lindex $shape 0]
    }
  }
  lsort -unique $layers
}

# MAPPING
# Each line puts a pin onto a net. A net that loses a pin is routed anew,
# one that only gains pins keeps its wiring and gains branches.
set edits {}
set stream [open $map_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 3} {
    error "unreadable line in $map_file: $line"
  }
  lappend edits $line
}
close $stream

set rerouted {}
set gaining {}
set created {}
foreach edit $edits {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  } elseif {[$net isSpecial]} {
    error "$net_name is a supply or special net"
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {[$old getName] eq $net_name} {
      error "$inst_name/$pin is on $net_name already"
    }
    lappend rerouted [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend gaining $net_name
}
set rerouted [lsort -unique $rerouted]
set created [lsort -unique $created]
set tapped {}
foreach name [lsort -unique $gaining] {
  if {$name ni $rerouted && $name ni $created} {
    lappend tapped $name
  }
}
set touched [lsort -unique [concat $rerouted $created $tapped]]
puts "nets routed anew: [llength $rerouted] ([join $rerouted {, }])"
puts "nets made: [llength $created] ([join $created {, }])"
puts "nets tapped: [llength $tapped] ([join $tapped {, }])"

# A net routed anew loses all of its wire, so none of it may lie above M5.
foreach name $rerouted {
  set net [$block findNet $name]
  set above {}
  foreach layer [shape_layers [wire_shapes $net]] {
    if {$layer ni $eco_layers} {
      lappend above $layer
    }
  }
  if {$above ne {}} {
    error "$name has wire on [join $above {, }] and cannot be routed anew below V5"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set tapped_shapes [dict create]
foreach name $tapped {
  dict set tapped_shapes $name [wire_shapes [$block findNet $name]]
}

# HELD NETS
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire == "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held as special wiring: $held nets, $held_shapes shapes"

# ROUTE
set_routing_layers -signal $eco_bottom-$eco_top -clock $eco_bottom-$eco_top
global_route -guide_file $out/route.guide
detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top -bridge_antennas -no_timing \
  -output_drc $out/route_drc.rpt

# CHECKS
set faults 0
proc fault {message} {
  upvar faults faults
  incr faults
  puts "FAIL $message"
}

if {[llength [$block getInsts]] != $cells_before} {
  fault "cells before the route $cells_before, after [llength [$block getInsts]]"
}
set markers [expr {[file exists $out/route_drc.rpt] ? [llength [regexp -all -inline -line {^violation type} [read [open $out/route_drc.rpt]]]] : 0}]
if {$markers != 0} {
  fault "$markers routing violations left, see $out/route_drc.rpt"
}
set opens [check_wiring -verbose]
if {$opens != 0} {
  fault "$opens wiring faults on the routed nets"
}
foreach name $touched {
  set net [$block findNet $name]
  set shapes [wire_shapes $net]
  if {$shapes eq {}} {
    fault "$name has no wire"
    continue
  }
  if {$name in $tapped} continue
  foreach layer [shape_layers $shapes] {
    if {$layer ni $eco_layers} {
      fault "$name is routed on $layer"
    }
  }
}

# A tapped net keeps its wiring: where the router dropped or moved a shape
# of it (a patch that the new wire made redundant, say), the splice puts the
# shape back, and the check of the patched layout judges the result.
foreach name $tapped {
  set after [wire_shapes [$block findNet $name]]
  set dropped 0
  foreach shape [dict get $tapped_shapes $name] {
    if {$shape ni $after} {
      incr dropped
    }
  }
  if {$dropped != 0} {
    puts "$name: the router dropped or moved $dropped of its shapes, which the splice keeps"
  }
}

set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas != 0} {
  fault "$antennas antenna violations, see $out/antenna.rpt"
}

# OUTPUT
set stream [open $out/nets.txt w]
foreach name $rerouted { puts $stream "rerouted $name" }
foreach name $created { puts $stream "created $name" }
foreach name $tapped { puts $stream "tapped $name" }
close $stream
write_def $out/routed.def
if {$faults != 0} {
  error "$faults faults in the metal-only route"
}
puts "metal-only route: [llength $touched] nets, cells unchanged, every check passed"
