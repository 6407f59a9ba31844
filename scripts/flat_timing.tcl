set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}

# INPUTS
# A flat run that left out a level or its parasitics would time only what is
# left, so every file must be there.
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc_file $::env(FLAT_SDC)
foreach input [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc_file] {
  if {![file isfile $input]} {
    lappend failures "missing $input"
  }
}
if {[llength $failures]} {
  puts "flat timing $corner: FAIL, [join $failures {, }]"
  exit 1
}

# LIBRARIES
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
  }
}

set standard_libraries [lmap library [get_libs *] { get_name $library }]

# The macro views, each typical only. Every library read here that is not one
# of the kit's standard cell libraries above counts as a macro view.
foreach view $::env(FLAT_MACRO_VIEWS) {
  read_liberty $view
}
set macro_libraries [lmap library [get_libs *] {
  set name [get_name $library]
  if {$name in $standard_libraries} continue
  set name
}]
if {![llength $macro_libraries]} {
  puts "flat timing $corner: FAIL, no macro view was read"
  exit 1
}

# DESIGN
read_verilog $tile_netlist
read_verilog $top_netlist
link_design dmac_top

set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == dmac_tile" *] { get_full_name $cell }]]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
  puts "flat timing $corner: FAIL, the top holds the tiles {$tiles}, not u_tile0 to u_tile3"
  exit 1
}
foreach tile $tiles {
  if {![llength [get_cells -quiet $tile/*]]} {
    puts "flat timing $corner: FAIL, $tile has no cells, so the tile's netlist was not linked"
    exit 1
  }
}

# A cell that no library read here holds is linked as an empty box, which
# is neither timed nor derated. Only the physical cells (fill, taps), which
# connect to no net, may be empty.
set empty_refs {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr empty_refs [get_property $cell ref_name]
  }
}
set viewless {}
dict for {ref count} $empty_refs {
  set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == $ref" *]]
  if {[llength $pins]} {
    lappend viewless "$ref ($count instances)"
  }
}
if {[llength $viewless]} {
  puts "flat timing $corner: FAIL, cells connected without a view: [join $viewless {, }]"
  exit 1
}

# MACRO DERATE
# The specification's targets table times the typical-only macro views with a
# 10% derate each way. The top's constraints derate only the SRAMs of its own
# sessions, which read the tile as an abstract and so cannot name the tile's,
# so the flat run derates every cell of every macro view that it reads, ahead
# of the constraints.
set macro_derate 0.10
foreach library $macro_libraries {
  set lib_cells [get_lib_cells $library/*]
  set_timing_derate -cell_delay -early [expr {1 - $macro_derate}] $lib_cells
  set_timing_derate -cell_delay -late [expr {1 + $macro_derate}] $lib_cells
}

# PARASITICS
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# MACRO DERATE CHECK
# Every instance of a macro view's cell must carry at least the macro derate
# on its cell delays, early and late, for clock and data, rise and
# fall. The derates are read back from the timer itself, as it writes its
# constraints, with an instance's own derate before its cell's and its cell's
# before the design's.
set macro_instances {}
foreach library $macro_libraries {
  foreach lib_cell [get_lib_cells $library/*] {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"] {
      lappend macro_instances [list [get_full_name $instance] $library/[get_name $lib_cell]]
    }
  }
}

# Returns a dict from {object kind early/late clock/data rise/fall} to the
# factor, where object is "" for the design's own derate, a cell's
# library/name for a cell and an instance's name for an instance.
proc written_derates {file failures_name} {
  upvar $failures_name failures
  set derates {}
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    if {![string match set_timing_derate* $line]} {
      continue
    }
    if {![regexp {^set_timing_derate((?:\s+-[a-z_]+)+)\s+([0-9.]+)(?:\s+\[(get_cells|get_lib_cells|get_nets)\s+(.+)\])?\s*$} \
        $line -> options factor getter names]} {
      lappend failures "unparsed derate line: $line"
      continue
    }
    set types {}
    set paths {}
    set transitions {}
    set sides {}
    foreach option $options {
      switch -- $option {
        -cell_delay - -cell_check - -net_delay { lappend types [string range $option 1 end] }
        -clock - -data { lappend paths [string range $option 1 end] }
        -rise - -fall { lappend transitions [string range $option 1 end] }
        -early - -late { lappend sides [string range $option 1 end] }
        default {
          lappend failures "unparsed derate option $option: $line"
        }
      }
    }
    if {[llength $sides] != 1} {
      lappend failures "derate line without one of -early and -late: $line"
      continue
    }
    if {![llength $types]} { set types {cell_delay cell_check net_delay} }
    if {![llength $paths]} { set paths {clock data} }
    if {![llength $transitions]} { set transitions {rise fall} }
    set objects [expr {$getter eq "" ? [list ""] : [concat {*}$names]}]
    if {$getter eq "get_nets"} {
      continue
    }
    foreach object $objects {
      foreach type $types {
        foreach path $paths {
          foreach transition $transitions {
            dict set derates [list $object $type $sides $path $transition] $factor
          }
        }
      }
    }
  }
  return $derates
}

proc cell_derate {derates instance lib_cell side path transition} {
  foreach object [list $instance $lib_cell ""] {
    set key [list $object cell_delay $side $path $transition]
    if {[dict exists $derates $key]} {
      return [dict get $derates $key]
    }
  }
  return 1.0
}

write_sdc $reports/constraints.sdc
set derates [written_derates $reports/constraints.sdc failures]
set underived {}
set stream [open $reports/macro_derate.rpt w]
puts $stream [format "Cell delay derate of each macro instance, least early and greatest late over clock and data, rise and fall (at least %.0f%% each way)\n" \
  [expr {$macro_derate * 100}]]
puts $stream [format "%-40s %-36s %6s %6s" instance cell early late]
foreach entry $macro_instances {
  lassign $entry instance lib_cell
  set early {}
  set late {}
  foreach path {clock data} {
    foreach transition {rise fall} {
      lappend early [cell_derate $derates $instance $lib_cell early $path $transition]
      lappend late [cell_derate $derates $instance $lib_cell late $path $transition]
    }
  }
  set early [tcl::mathfunc::max {*}$early]
  set late [tcl::mathfunc::min {*}$late]
  puts $stream [format "%-40s %-36s %6.3f %6.3f" $instance $lib_cell $early $late]
  if {$early > 1 - $macro_derate + 1e-6 || $late < 1 + $macro_derate - 1e-6} {
    lappend underived [format "%s (%s, early %.3f, late %.3f)" $instance $lib_cell $early $late]
  }
}
close $stream
if {![llength $macro_instances]} {
  lappend failures "no macro instance in the linked design"
}
if {[llength $underived]} {
  lappend failures "[llength $underived] of [llength $macro_instances] macro instances lack the 10% macro derate:\
    [join [lrange $underived 0 3] {, }][expr {[llength $underived] > 4 ? " ..." : ""}]"
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}

# PATH CLASSES
# Every tile port is registered on both sides, so a path through a tile's
# inputs runs from a top register to a tile register, and one through its
# outputs the other way. The output stream's ports are a class of their own,
# since their budget counts from the mean clock arrival over every register,
# the tiles' included, where the top's own timing counts its registers alone.
set tile_cells [get_cells $tiles]
set tile_inputs [get_pins -of_objects $tile_cells -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]
set tile_inside [get_cells [lmap tile $tiles { string cat $tile/* }]]
set classes [dict create \
  into [list "into the tiles" -through $tile_inputs] \
  out [list "out of the tiles" -through $tile_outputs] \
  inside [list "inside the tiles" -from $tile_inside -to $tile_inside] \
  stream [list "to the output stream" -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]]]

proc ps {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

set slack {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set report $reports/$check.rpt
  close [open $report w]
  dict for {class selection} $classes {
    set selection [lassign $selection title]
    set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
    set class_slack [worst [lmap end $ends { get_property $end slack }]]
    if {$class_slack eq ""} {
      lappend failures "no $check path $title"
    }
    dict set slack $check $class $class_slack
    set stream [open $report a]
    puts $stream "[string totitle $check] $title: worst slack [ps $class_slack] ps\n"
    close $stream
    report_checks -path_delay $side {*}$selection -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report
  }
}

# BOUNDARY CLOCK LATENCY
# The tile's insertion delay is a budget of the top's tree, and the top's
# registers beside the tiles are balanced to it. Each hold path across the
# boundary gives one pair of registers, and a register's latency is taken
# midway between the early and late arrival at its clock pin.
proc clock_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2}
}

# A path's first point is the register's output, so its clock pin is found
# from the cell.
proc launch_clock_pin {end} {
  set start [get_property [lindex [get_property $end points] 0] pin]
  if {[get_property $start is_port]} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set latency_report [open $reports/latency.rpt w]
puts $latency_report "Clock latency in ps at the tile's clock pin and at the registers on either side of its ports\n"
puts $latency_report [format "%-8s %-5s %6s %9s %9s %9s %9s %9s %9s" \
  tile ports pairs "tile clk" "tile reg" "top reg" "tile-top" "min" "max"]

# Not every timer gives a hierarchical pin an arrival, so the tile's clock pin
# is read at the cells inside the tile that its net reaches.
set skews {}
foreach tile $tiles {
  set root_latencies {}
  foreach pin [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"] {
    set latency [clock_latency $pin]
    if {[string match $tile/* [get_full_name $pin]] && ![get_property $pin is_hierarchical] && $latency ne ""} {
      lappend root_latencies $latency
    }
  }
  set clock_pin_latency [expr {[llength $root_latencies] ? [mean $root_latencies] : ""}]
  foreach direction {in out} {
    set ports [get_pins -of_objects [get_cells $tile] -filter "direction == ${direction}put"]
    set pairs {}
    foreach end [find_timing_paths -path_delay min -through $ports -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property [get_property $end endpoint] is_port]} {
        continue
      }
      set launch [launch_clock_pin $end]
      set capture [get_property $end endpoint_clock_pin]
      if {$launch eq "" || $capture in {"" NULL}} {
        continue
      }
      lappend pairs [expr {$direction eq "in" ? [list $capture $launch] : [list $launch $capture]}]
    }

    # OpenSTA can crash on an arrival asked for while path ends are open, so
    # the latencies are read once the search is done.
    set tile_latencies {}
    set top_latencies {}
    set differences {}
    foreach pair $pairs {
      lassign [lmap pin $pair { clock_latency $pin }] tile_latency top_latency
      if {$tile_latency eq "" || $top_latency eq ""} {
        continue
      }
      lappend tile_latencies $tile_latency
      lappend top_latencies $top_latency
      lappend differences [expr {$tile_latency - $top_latency}]
    }
    if {![llength $differences]} {
      lappend failures "no register pair across the ${direction}puts of $tile"
      continue
    }
    lappend skews {*}$differences
    puts $latency_report [format "%-8s %-5s %6d %9s %9.1f %9.1f %9.1f %9.1f %9.1f" \
      $tile $direction [llength $differences] [ps $clock_pin_latency] \
      [mean $tile_latencies] [mean $top_latencies] [mean $differences] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
}
close $latency_report

# ANNOTATION
# A net that carries a constant (a tie cell, or scan_en held by the mode) or
# drives nothing has no timing, so it is listed but does not fail the check.
# A net is timed where one of its loads has an arrival. An output port counts
# as timed, since not every timer gives a port an arrival.
proc is_timed {net} {
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    return 1
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} {
      continue
    }
    set arrival [get_property $load arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set listed 0
foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr listed $count
}
set unannotated {}
set untimed {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {[llength $pin] == 1 && (![llength $net] || ![is_timed $net])} {
    lappend untimed $name
  } else {
    lappend unannotated $name
  }
}

# A report that could not be read or parsed must not pass as a clean one.
if {![regexp {Found \d+ unannotated drivers} $annotation] || $listed != [llength $unannotated] + [llength $untimed]} {
  lappend failures "the annotation report lists $listed drivers, of which [expr {[llength $unannotated] + [llength $untimed]}] were read"
}
set stream [open $reports/unannotated.rpt w]
puts $stream "Timed drivers without parasitics: [llength $unannotated]"
puts $stream [join $unannotated \n]
puts $stream "\nConstant or unloaded drivers without parasitics: [llength $untimed]"
puts $stream [join $untimed \n]
close $stream
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] timed nets without parasitics"
}

# SUMMARY
set figures {}
foreach check {setup hold} {
  dict set figures $check across [ps [worst [list [dict get $slack $check into] [dict get $slack $check out]]]]
  dict set figures $check inside [ps [dict get $slack $check inside]]
  dict set figures $check stream [ps [dict get $slack $check stream]]
}
set latency_range "[ps [worst $skews]] to [ps [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]]"
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [join [list \
  "flat timing $corner: setup WNS [ps $setup_wns] ps (TNS [ps $setup_tns]," \
  "across tiles [dict get $figures setup across], inside [dict get $figures setup inside]," \
  "output stream [dict get $figures setup stream])," \
  "hold WNS [ps $hold_wns] ps (THS [ps $hold_tns]," \
  "across tiles [dict get $figures hold across], inside [dict get $figures hold inside]," \
  "output stream [dict get $figures hold stream])," \
  "tile minus top register latency $latency_range ps," \
  "[llength $unannotated] timed nets unannotated,"\
  "[expr {[llength $macro_instances] - [llength $underived]}] of [llength $macro_instances] macro instances at the 10% derate: $verdict"]]
set stream [open $reports/summary.txt w]
foreach failure $failures {
  puts $stream "FAIL: $failure"
  puts "FAIL: $failure"
}
puts $stream $summary
close $stream
puts $summary
exit [expr {[llength $failures] ? 1 : 0}]
