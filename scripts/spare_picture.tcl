set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl

# LAYOUT
source flow/scripts/read_lefs.tcl
set def $build/place/place.def
read_def $def

# RECTANGLES
# One line for each instance, in microns: its kind (macro, spare or cell)
# and its box, for scripts/spare_picture.py to draw.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(RECTANGLES) w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
    incr spares
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stream
if {!$spares} {
  error "no spare cell in $def"
}
puts "$spares spare cells"
