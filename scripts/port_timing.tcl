# Clock to output at the top's stream ports, for the integration notes: the
# arrival at each output of the two streams, from its clock's edge at the
# clock port, through the tree, with the constraints' port loads, derates
# and the final layout's parasitics of one corner (PORT_CORNER). Early is
# the least early arrival, late the greatest late one.
set level dmac_top
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
read_db $build/final/final.odb
set corner $::env(PORT_CORNER)
source flow/scripts/read_views.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build/final/$corner.spef

foreach {clock patterns} {clk {m_axis_tdata* m_axis_tvalid m_axis_tlast} isp_clk {s_axis_tready}} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port timing: no port matches $patterns"
  }
  set early {}
  set late {}
  foreach port $ports {
    lappend early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    lappend late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
  }
  foreach value [concat $early $late] {
    if {abs($value) > 1e20} {
      error "port timing: a port of $patterns has no arrival from $clock"
    }
  }
  puts [format "port timing %s: %s from %s, %d ports, early %.1f ps, late %.1f to %.1f ps" $corner \
    [join $patterns] $clock [llength $ports] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
