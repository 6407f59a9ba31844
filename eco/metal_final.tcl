# The patched top as a database of its own: checks of the whole layout,
# netlist, parasitics and reports. The patched DEF is the final layout and
# is not written again.
set patched $::env(ECO_PATCHED)
set build $::env(BUILD)
set level dmac_top
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/final
set reports $build/final

# DESIGN
# The tile is release 2.1's, whose views lie beside the build folder.
source flow/scripts/read_lefs.tcl
read_def $patched
set block [ord::get_db_block]

# The start's dont_touch marks, which the DEF does not carry
set stream [open $::env(ECO_DONT_TOUCH)]
foreach line [split [read $stream] \n] {
  if {$line eq ""} continue
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object == "NULL"} {
    error "dont_touch $kind $name is not in the patched layout"
  }
  $object setDoNotTouch 1
}
close $stream

set corners {slow fast}
source flow/scripts/read_views.tcl
set ::clock_tree_built 1
read_modes

# CHECKS
# Fill and placement as the start had them, every supply pin on the grid,
# every net joined by metal, no antenna fault and no rule marker
check_placement -verbose
source flow/scripts/check_supply.tcl
set faults 0
set opens [check_wiring]
if {$opens != 0} {
  puts "FAIL $opens wiring faults"
  incr faults
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas != 0} {
  puts "FAIL $antennas antenna violations"
  incr faults
}
detailed_route -check_only -output_drc $reports/drc.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [open $reports/drc.rpt]]]]
if {$markers != 0} {
  puts "FAIL $markers rule markers, see $reports/drc.rpt"
  incr faults
}
if {$faults != 0} {
  error "$faults faults in the patched layout"
}
puts "patched layout: placement legal, supplies joined, 0 wiring faults, 0 antenna violations, 0 rule markers"

# OUTPUT
write_db $build/final/final.odb
write_verilog $build/final/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final/$corner.spef
}

# REPORTS
read_spef -corner slow $build/final/slow.spef
read_spef -corner fast $build/final/fast.spef
report_worst_slack -max -digits 1 > $reports/timing_summary.rpt
report_tns -max -digits 1 >> $reports/timing_summary.rpt
report_worst_slack -min -digits 1 >> $reports/timing_summary.rpt
report_tns -min -digits 1 >> $reports/timing_summary.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/timing_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $reports/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
