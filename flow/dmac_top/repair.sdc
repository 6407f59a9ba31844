# OUTPUT STREAM
# The flat timing of both levels takes the output stream's budget from the
# mean clock arrival over every register of clk, the tiles' included, and the
# top's own timing from the mean over its own registers. The tree stage
# measures both and sets ::output_margin_ps to the amount by which the flat
# reference arrives earlier (flow/scripts/output_margin.tcl); the repair
# stages take it off the budget of 455 ps that the constraints give these
# ports (constraints/dmac_top/func.sdc). Before the tree the margin is 0.
if {![info exists ::output_margin_ps]} {
  set ::output_margin_ps 0
}
set_output_delay {*}[at_mean_arrival clk] -max [expr {455 + $::output_margin_ps}] \
  [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
