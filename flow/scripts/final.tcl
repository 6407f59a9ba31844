set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/final
set reports $build/final

# DESIGN
read_db $build/route/route.odb
set corners {slow fast}
source flow/scripts/read_views.tcl
set ::clock_tree_built 1
read_modes

# FILL
# Every gap of every row is filled around the taps, with filler cells that
# carry only the rails, in each threshold voltage so that the implant of a
# gap matches its neighbours.
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/scripts/check_supply.tcl

# OUTPUT
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the
# same values under its own name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final/$corner.spef
}

# REPORTS
read_spef $build/final/slow.spef
report_worst_slack -max -digits 1 > $reports/timing_summary.rpt
report_tns -max -digits 1 >> $reports/timing_summary.rpt
report_worst_slack -min -digits 1 >> $reports/timing_summary.rpt
report_tns -min -digits 1 >> $reports/timing_summary.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/timing_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $reports/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
