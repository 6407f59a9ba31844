# The level's settings and constraints
set constraints_dir constraints/$level
source flow/$level/config.tcl
