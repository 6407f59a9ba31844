set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set block_masters {}
source flow/$level/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/abstract

# DESIGN
read_db $build/$abstract_source/$abstract_source.odb
source flow/scripts/read_views.tcl

# Each corner is written in a session of its own, and from constraints
# without port drivers: with several corners loaded every view takes the slow
# clock to output, and a driver on the clock port adds its delay to every arc.
# Behind the tree the clocks are propagated, and the port budgets count from
# the registers' mean clock arrival.
set ::tile_views 1
if {$abstract_source in {cts route final}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$abstract_source eq "final"} {
  read_spef $build/final/$corner.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model \
  -library_name ${level}_$corner \
  -cell_name $level \
  $build/abstract/${level}_$corner.lib

# PHYSICAL VIEW
# Every layer the block uses is closed over its whole outline, so the top
# routes across it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
