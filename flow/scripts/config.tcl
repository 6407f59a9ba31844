# The level's settings, flow/LEVEL/config.tcl, or with GRADE set those of a
# speed grade, flow/LEVEL_GRADE/config.tcl, which reads the level's first and
# then changes what the grade needs. The grade's constraints lie in
# constraints/LEVEL_GRADE in the same way.
set variant $level
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set variant ${level}_$::env(GRADE)
}
set constraints_dir constraints/$variant
source flow/$variant/config.tcl
