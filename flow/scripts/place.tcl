set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/place

# DESIGN
read_db $build/floorplan/floorplan.odb
set corner slow
source flow/scripts/read_views.tcl
read_sdc $sdc_file
read_repair_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST GLOBAL PLACEMENT
global_placement \
  -timing_driven \
  -density $place_density \
  -pad_left $place_pad \
  -pad_right $place_pad

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# GLOBAL PLACEMENT
global_placement \
  -incremental \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left $place_pad \
  -pad_right $place_pad

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
# Setup repair may take out an input's buffer, which the sign-off requires
# between each port and its logic.
if {[info exists keep_input_buffers] && $keep_input_buffers} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set_dont_touch [get_cells [$buffer getName]]
    }
  }
}
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring

# TIMING REPAIR
# Repair runs only on a miss, so a netlist that meets timing keeps the logic
# that synthesis proved.
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
  detailed_placement
}

# SPARE CELLS
# A level whose settings give a reach gets spare clusters on a grid over the
# legalized cells, fixed in place, their registers put into the chains, and
# the cells under them legalized again (flow/scripts/spares.tcl).
if {[info exists spare_reach]} {
  source flow/scripts/spares.tcl
  detailed_placement
}

# CHECKS
# The stage stops on an unconstrained endpoint, an illegal placement or a
# supply pin left open.
global_connect
check_placement -verbose
source flow/scripts/check_supply.tcl
if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
  error "clocks are missing or loops are open"
}

# An endpoint that only a set_max_delay bounds, such as a reset synchronizer
# fed from its pin, has a slack and counts as constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained {}
foreach line [split [sta::redirect_string_end] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {![llength $endpoint] || abs([get_property $endpoint slack_max]) > 1e20} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# REPORTS
estimate_parasitics -placement
set reports $build/place
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/timing_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -format summary > $reports/timing_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/timing_summary.rpt
report_tns -digits 1 >> $reports/timing_summary.rpt
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# OUTPUT
write_db $build/place/place.odb
write_def $build/place/place.def
write_verilog $build/place/netlist.v
