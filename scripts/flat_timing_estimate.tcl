set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(FLAT_LAYOUT)
set corner slow
source flow/scripts/read_views.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# PARASITICS
# The tree is routed on M5, at 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
