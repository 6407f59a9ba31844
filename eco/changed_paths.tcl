# Setup and hold into each design pin that a change's mapping moved, at one
# corner, with the layout's own parasitics
set build $::env(BUILD)
set corner $::env(CORNER)
set level dmac_top
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
read_db $build/final/final.odb
source flow/scripts/read_views.tcl
read_spef $build/final/$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file

set stream [open $::env(ECO_MAP)]
set moved {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line] || [string match spare_* [lindex $line 0]]} continue
  lappend moved [lindex $line 0]/[lindex $line 1]
}
close $stream
if {$moved eq {}} {
  error "no design pin in $::env(ECO_MAP)"
}

set report $build/final/changed_paths_$corner.rpt
file delete $report
foreach pin $moved {
  report_checks -path_delay max -to [get_pins $pin] -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -to [get_pins $pin] -fields {fanout capacitance slew} -digits 1 >> $report
  puts [format "changed path into %s at the %s corner: setup %.1f ps, hold %.1f ps" $pin $corner \
    [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
