set level $::env(LEVEL)
set build $::env(BUILD)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/cts

# DESIGN
read_db $build/place/place.odb
set corners {slow fast}
source flow/scripts/read_views.tcl
read_modes
read_repair_constraints -mode func
# Functional mode leaves scan_en free, so that it gets its buffer tree.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, the average of its signal
# layers, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, far from the
# latency of the registers that feed them, so their clock pins leave the
# clock net here and join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    dict set sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "[dict size $sram_clock_pins] SRAM clock pins taken off the clock nets"

# SPARE REGISTERS OFF THE TREE
# Spare clusters stand on a grid over every row, so their registers spread
# beyond the logic, and the tree builder stretched the whole tree to reach
# them: at the grade's top the registers' mean arrival rose from 398 to
# 448 ps at the tree stage. Their clock pins leave the clock net here, and
# each joins the tree once it is built.
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_reg$} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    dict set spare_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
if {[dict size $spare_clock_pins]} {
  puts "[dict size $spare_clock_pins] spare register clock pins taken off the clock nets"
}

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Nets of the tree that no clock gate comes before, by the clock net that
# they branch from.
proc ungated_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The registers that launch into an SRAM clock pin's inputs: those of the
# read port for rclk, of the write port for wclk, of every input for clk.
proc launch_latency {iterm} {
  set clock_pin [[$iterm getMTerm] getName]
  set prefix [dict get {rclk r wclk w clk {}} $clock_pin]
  set inputs {}
  foreach other [[$iterm getInst] getITerms] {
    set name [[$other getMTerm] getName]
    if {[$other isInputSignal] && [$other getNet] ne "NULL" && $name ni {rclk wclk clk}
        && [string match $prefix* $name]} {
      lappend inputs [get_pins [$other getName]]
    }
  }
  set latencies {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend latencies [get_property $start arrival_max_rise]
    }
  }
  return [mean $latencies]
}

# Each SRAM clock pin gets two buffers of its own: one beside the pin, and
# one at a load of an ungated tree net, so the tree's net gains only a stub
# and the long wire between them runs on a branch of its own. The net is
# the one that brings the pin closest to the mean latency of the registers
# that launch into it. Nets are ranked by a model fitted to such trials on
# the tile, and the best few are tried with the timer at the slow corner.
proc nearest_tap {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sram_clock_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $tap_x $tap_y]
    }
  }
  return $best
}

proc hang {iterm tap nets} {
  global dbu sram_clock_trials
  set target [launch_latency $iterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match sram_clock_* [[$driver getInst] getName]]} {
      continue
    }
    set nearest [nearest_tap $net $pin_x $pin_y]
    if {![llength $nearest]} {
      continue
    }
    set distance [expr {[lindex $nearest 0] / double($dbu)}]
    set predicted [expr {[get_property [get_pins [$driver getName]] arrival_max_rise] + 59 + 0.37 * $distance}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net [lrange $nearest 1 2]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_trials - 1}]]

  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend ranked [list 0 [$input getNet] [$tap getLocation]]
  }
  set sram_pin [get_pins [$iterm getName]]
  set best {}
  foreach entry $ranked {
    lassign $entry cost parent location
    $input disconnect
    $input connect $parent
    $tap setLocation {*}$location
    estimate_parasitics -placement
    set offset [expr {[get_property $sram_pin arrival_max_rise] - $target}]
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $parent $location]
    }
  }
  lassign $best offset parent location
  $input disconnect
  $input connect $parent
  $tap setLocation {*}$location
  return [format "%s on %s: target %.1f ps, off by %+.1f ps" [$iterm getName] [$parent getName] $target $offset]
}

# Buffers and nets of each SRAM clock pin: tap, branch, buffer, pin net.
set hang_master [[ord::get_db] findMaster $sram_clock_buffer]
set taps {}
set index 0
dict for {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap [odb::dbInst_create $block $hang_master sram_clock_tap_$index]
  set buffer [odb::dbInst_create $block $hang_master sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_branch_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  foreach new_net [list $branch $net] {
    $new_net setSigType CLOCK
  }
  [$tap findITerm Y] connect $branch
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  foreach new_inst [list $tap $buffer] {
    $new_inst setLocation $pin_x $pin_y
    $new_inst setPlacementStatus PLACED
  }
  dict set taps $iterm $tap
  incr index
}

# Each new stub delays the registers under its net a little, so every pin
# is hung a second time against the targets that the first pass left.
set nets_of [dict create]
foreach pass {1 2} {
  dict for {iterm tap} $taps {
    set root [dict get $sram_clock_pins $iterm]
    if {![dict exists $nets_of $root]} {
      dict set nets_of $root [ungated_nets $root]
    }
    set result [hang $iterm $tap [dict get $nets_of $root]]
    if {$pass == 2} {
      puts $result
    }
  }
}

# SPARE REGISTERS ON THE TREE
# Each spare register gets two buffers of its own, as an SRAM clock pin
# does: one beside the register, and one beside a load of an ungated leaf of
# the tree, so that leaf gains one input and the wire to the spare runs on a
# branch of its own. The leaf is the one that brings the spare
# closest to the registers' mean arrival, so the spares widen neither the
# tree's insertion nor the level's timing view: leaves are ranked by the
# SRAM pins' model and the best few tried with the timer at the slow corner.
proc spare_tap {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || [string match sram_clock_* $name] || [string match *spare_* $name]} {
      continue
    }
    lassign [$iterm getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $tap_x $tap_y]
    }
  }
  return $best
}
# Only leaves, nets that clock a register or a clock gate, take a spare: a
# tap on a trunk net delays every register below it.
proc spare_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
if {[dict size $spare_clock_pins]} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set spare_target [mean $arrivals]
  puts [format "spare registers: target %.1f ps, the mean arrival of %d registers" $spare_target [llength $arrivals]]
}
set spare_clock_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {iterm root} $spare_clock_pins {
  if {![dict exists $nets_of $root]} {
    dict set nets_of $root [ungated_nets $root]
  }
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach net [dict get $nets_of $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match sram_clock_* [[$driver getInst] getName]]
        || [string match *spare_* [[$driver getInst] getName]]} {
      continue
    }
    set nearest [spare_tap $net $x $y]
    if {![llength $nearest] || ![spare_leaf $net]} {
      continue
    }
    set distance [expr {[lindex $nearest 0] / double($dbu)}]
    set predicted [expr {[get_property [get_pins [$driver getName]] arrival_max_rise] + 59 + 0.37 * $distance}]
    lappend ranked [list [expr {abs($predicted - $spare_target)}] $net [lrange $nearest 1 2]]
  }
  if {![llength $ranked]} {
    error "no ungated net of the tree for [$iterm getName]"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_trials - 1}]]
  set name clock_[[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $spare_clock_master ${name}_tap]
  set branch [odb::dbNet_create $block ${name}_branch]
  set local [odb::dbInst_create $block $spare_clock_master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  foreach new_net [list $branch $pin_net] {
    $new_net setSigType CLOCK
  }
  [$buffer findITerm Y] connect $branch
  [$local findITerm A] connect $branch
  [$local findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $local setLocation $x $y
  foreach new_inst [list $buffer $local] {
    $new_inst setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  set spare_pin [get_pins [$iterm getName]]
  set best {}
  foreach entry $ranked {
    lassign $entry cost parent location
    $input disconnect
    $input connect $parent
    $buffer setLocation {*}$location
    estimate_parasitics -placement
    set offset [expr {[get_property $spare_pin arrival_max_rise] - $spare_target}]
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $parent $location]
    }
  }
  lassign $best offset parent location
  $input disconnect
  $input connect $parent
  $buffer setLocation {*}$location
  puts [format "%s on %s by %s: target %.1f ps, off by %+.1f ps" [$iterm getName] [$parent getName] $name \
    $spare_target $offset]
}
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
# Where the settings name output_margin_clock, the margin of the repair
# constraints is measured on the tree (flow/scripts/output_margin.tcl).
if {[info exists output_margin_clock]} {
  source flow/scripts/output_margin.tcl
  estimate_parasitics -placement
  set ::output_margin_ps [output_margin $output_margin_clock $build/cts/output_margin.txt]
  puts "output stream margin: $::output_margin_ps ps ($build/cts/output_margin.txt)"
}
read_repair_constraints -mode func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "after the tree, before repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# TIMING REPAIR
# Setup is repaired over both modes and corners, then hold, which the fast
# corner binds, with whole buffers of the approved list.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/cts
report_cts -out_file $reports/cts.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/clock_skew.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/timing_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $reports/timing_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -format summary > $reports/timing_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -format summary >> $reports/timing_ends.rpt
report_worst_slack -max -digits 1 > $reports/timing_summary.rpt
report_tns -max -digits 1 >> $reports/timing_summary.rpt
report_worst_slack -min -digits 1 >> $reports/timing_summary.rpt
report_tns -min -digits 1 >> $reports/timing_summary.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# OUTPUT
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
write_verilog $build/cts/netlist.v
