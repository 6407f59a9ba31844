set level dmac_top
set build $::env(BUILD)
set start $::env(ECO_START)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/final

# TECHNOLOGY AND CELLS
# A database read with read_db keeps the tile master that it was built with,
# so the top is read from release 1.0's final DEF onto the kit's LEFs and the
# ECO tile's abstract. The Makefile has compared that abstract with release
# 1.0's before this script runs.
source flow/scripts/read_lefs.tcl
set corner slow
source flow/scripts/read_views.tcl

# DESIGN
read_def $start
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles] != 4} {
  error "expected four tiles in $start, found [llength $tiles]: $tiles"
}
puts "tiles on the ECO's abstract: [lsort $tiles]"

check_placement -verbose
source flow/scripts/check_supply.tcl

# OUTPUT
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v
