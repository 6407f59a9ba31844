set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(MODE)
set folder $::env(VIEWS_FOLDER)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $folder

# DESIGN
# Only the slow corner is loaded, because with several loaded every driving
# cell is written with the slow corner's library. The reference pin of the port budgets is then
# chosen at the slow corner, where the sign-off chooses it over all corners.
read_db $build/final/final.odb
set corner slow
source flow/scripts/read_views.tcl
read_spef $build/final/$corner.spef

# CONSTRAINTS
# The mode's own file is read behind the built tree and written out as plain
# SDC: clocks propagated, and each port budget against the register clock pin
# that it resolved to. Integration then needs neither the sign-off command's
# SDC procedures nor the layout to read it.
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
write_sdc -digits 4 $folder/${level}_$mode.sdc
