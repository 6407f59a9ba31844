set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl

# LAYOUT
source flow/scripts/read_lefs.tcl
set def $build/final/final.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A DEF keeps the brackets of a name escaped, so a name is also looked up in
# that form.
proc find_named {command name} {
  global block
  set object [$block $command $name]
  if {$object eq "NULL"} {
    set object [$block $command [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# ECO NETS
# Lines 'KIND NET' of the route, with KIND rerouted, created or tapped.
set eco_nets [dict create]
set stream [open $::env(NETS)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 0] ni {rerouted created tapped}} {
    error "$::env(NETS): cannot read '$line'"
  }
  dict set eco_nets [lindex $line 1] [lindex $line 0]
}
close $stream

# MAPPED INSTANCES
# Lines 'INSTANCE PIN NET': a spare named here is in use, and any other
# instance named here is a design cell whose pin moves.
set mapped [dict create]
set stream [open $::env(MAP)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "$::env(MAP): cannot read '$line'"
  }
  set inst [find_named findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "$::env(MAP): no instance [lindex $line 0] in $def"
  }
  dict set mapped [$inst getName] 1
}
close $stream

# RECTANGLES
# One line for each outline, instance and wire shape, in microns, for
# scripts/eco_picture.py to draw: 'die X Y X Y ...', 'KIND NAME BOX' for
# instances and 'wire KIND NET LAYER BOX' for the ECO nets' shapes.
proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

set stream [open $::env(RECTANGLES) w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
  set point [odb::Points_get $points $index]
  lappend outline [format "%.3f %.3f" [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]]
}
puts $stream "die [join $outline]"

set counts [dict create tile 0 sram 0 cell 0 spare 0 used 0 touched 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] in $block_masters} {
    set kind tile
  } elseif {[$master getName] in $macro_masters} {
    set kind sram
  } elseif {[regexp {^spare_\d{2,}_\w+$} $name]} {
    set kind [expr {[dict exists $mapped $name] ? "used" : "spare"}]
  } elseif {[dict exists $mapped $name]} {
    set kind touched
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind cell
  } else {
    continue
  }
  dict incr counts $kind
  puts $stream "$kind $name [microns [$inst getBBox]]"
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
dict for {name kind} $eco_nets {
  set net [find_named findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      puts $stream "wire $kind $name $layer [microns $shape]"
      incr shapes
    }
  }
}
close $stream
puts "$def: $counts, $shapes wire shapes of [dict size $eco_nets] ECO nets"
