set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set block_masters {}
source flow/$level/config.tcl

# VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef [file dirname $build]/$block/abstract/$block.lef
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def $build/$stage/$stage.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
read_def $def

# PICTURE
# Supply wires would hide the cells at this size, and without the detailed
# view cells under a few pixels are not drawn at all. Filler cells of a
# final layout would cover every gap of the rows, so they are left out.
set die [[ord::get_db_block] getDieArea]
set width [expr {min(1200, round(4.4 * [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron]))}]
save_image -width $width \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  [file rootname $def].png
