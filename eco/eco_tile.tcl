set level dmac_tile
set build $::env(BUILD)
set start $::env(ECO_START)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)
file mkdir $build/route
set reports $build/route

# DESIGN
read_db $start
set corners {slow fast}
source flow/scripts/read_views.tcl
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
puts "start: [dict size $start_cells] cells"

# NETLIST UPDATE
global_route -start_incremental
source $::env(ECO_UPDATE_STEP)

# PLACEMENT
# Only new and resized cells may move. The others go back where they stood,
# since repair moves cells off sagging rails, and are locked while the placer
# legalizes. Then they take back their own status.
proc changed_cells {} {
  global block start_cells
  set cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set cells $name $inst
    }
  }
  return $cells
}
proc place_changed_cells {} {
  global block start_cells
  set moving [changed_cells]
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      $inst setLocation {*}[lindex [dict get $start_cells [$inst getName]] 2]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
    }
  }
  return $moving
}
set moving [place_changed_cells]
puts "netlist update: [dict size $moving] cells added or resized"

# TIMING OF THE EDIT
estimate_parasitics -placement
puts "after the edit, placed:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Start cells keep their masters, so repair sizes and buffers only the
# cones that the edit brought.
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set moving [place_changed_cells]
check_placement -verbose
estimate_parasitics -placement
puts "after repair, placed:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTING
# Nets on a moved or new pin lose their wires, and the incremental global
# route gives them guides before the detailed route.
set rerouted [dict create]
foreach inst [dict values $moving] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "[dict size $rerouted] nets on new or resized cells to route"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antennas.rpt

# CHANGES
set changes [open $reports/changes.rpt w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set final_names $name 1
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    puts $changes "added $name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master status location
  if {$start_master ne $master} {
    dict incr counts resized
    puts $changes "resized $name $start_master $master"
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    puts $changes "moved $name $location [$inst getLocation]"
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $final_names $name]} {
    dict incr counts removed
    puts $changes "removed $name [lindex [dict get $start_cells $name] 0]"
  }
}
foreach name [dict keys $rerouted] {
  puts $changes "rerouted $name"
}
close $changes
puts "changes: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] start cells moved, [dict size $rerouted] nets rerouted"

# OUTPUT
write_db $build/route/route.odb
write_def $build/route/route.def
write_verilog $build/route/netlist.v
