set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/route
set reports $build/route

# DESIGN
read_db $build/cts/cts.odb
set corners {slow fast}
source flow/scripts/read_views.tcl
set ::clock_tree_built 1
read_modes
# The margin of the repair constraints that the tree stage measured.
if {[info exists output_margin_clock]} {
  set margin_stream [open $build/cts/output_margin.txt]
  if {![regexp {margin (\d+) ps} [read $margin_stream] -> ::output_margin_ps]} {
    error "no margin in $build/cts/output_margin.txt"
  }
  close $margin_stream
}
read_repair_constraints -mode func
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "on global routes, before repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose

# ANTENNAS
# The kit's technology file has no antenna rules, so the check finds none
# and no diode is inserted.
if {[check_antennas -report_file $reports/antennas_global.rpt] > 0} {
  repair_antennas
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

report_worst_slack -max -digits 1 > $reports/global_timing.rpt
report_tns -max -digits 1 >> $reports/global_timing.rpt
report_worst_slack -min -digits 1 >> $reports/global_timing.rpt
report_tns -min -digits 1 >> $reports/global_timing.rpt
puts "on global routes, after repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $build/route/global.odb

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/drc.rpt \
  -verbose 1
check_antennas -report_file $reports/antennas.rpt

# REPORTS
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# OUTPUT
write_db $build/route/route.odb
write_def $build/route/route.def
write_verilog $build/route/netlist.v
