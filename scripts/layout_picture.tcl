set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set block_masters {}
source flow/scripts/config.tcl

# VIEWS
source flow/scripts/read_lefs.tcl
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def $build/$stage/$stage.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
read_def $def

# ONLY NAMED CELLS
# With ONLY_CELLS, a file of lines 'added NAME ...', the picture shows the
# macros and the named cells alone, without wires, so that an ECO's new
# cells stand out. The session saves nothing.
set net_options {}
if {[info exists ::env(ONLY_CELLS)]} {
  set stream [open $::env(ONLY_CELLS)]
  set named [dict create]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "added"} {
      dict set named [lindex $line 1] 1
    }
  }
  close $stream
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $named [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set net_options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
  set def [file rootname $def]_eco_cells.def
}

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
  {*}$net_options \
  [file rootname $def].png
