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
# An SRAM clock pin behind a clock gate of its own keeps it, and the gate's
# clock pin leaves the net in its place, aimed by the SRAM pin's latency.
set sram_clock_pins {}
set sram_aim {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set gate {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [[$other getInst] findITerm CLK]
      }
    }
    if {[llength $gate]} {
      dict set sram_aim $gate $iterm
      set iterm $gate
    }
    dict set sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "[dict size $sram_clock_pins] SRAM clock pins taken off the clock nets, [dict size $sram_aim] of them by their gates"

# SPARE REGISTERS OFF THE TREE
# Spare clusters stand on a grid over the rows, so their registers spread
# beyond the clocked logic, and the tree builder stretched the whole tree to
# reach them: at the grade's top the registers' mean arrival rose from 398 to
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
# Where the settings name clock_buffer_distance, no wire of the tree runs
# longer between two of its cells.
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  {*}$tree_options

# CLOCK ROOTS
# The tree builder puts a clock's root amid its sinks, 73 um from the tile's
# clk pin, and the port's own driver then drove that wire and the root's
# input at the slew limit. Where the settings name clock_port_root_buffer,
# the root moves towards its pin until that wire is clock_port_reach long,
# and takes that cell to drive its own longer net. The root is common to
# every sink of its port, so the tree's balance stays.
if {[info exists clock_port_root_buffer]} {
  set root_master [[ord::get_db] findMaster $clock_port_root_buffer]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        dict set clock_ports [get_full_name $source] $bterm
      }
    }
  }
  dict for {port_name bterm} $clock_ports {
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    $root swapMaster $root_master
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set reach [expr {$clock_port_reach * $dbu}]
    if {$distance > $reach} {
      set share [expr {1.0 - $reach / double($distance)}]
      $root setLocation [expr {round($root_x + ($pin_x - $root_x) * $share)}] \
        [expr {round($root_y + ($pin_y - $root_y) * $share)}]
    }
    puts [format "root %s of %s: %s, %.1f um from its pin" [$root getName] $port_name $clock_port_root_buffer \
      [expr {min($distance, $reach) / double($dbu)}]]
  }
}
estimate_parasitics -placement

# CLOCK SLEW
# Clock buffers whose loads see more than clock_slew_aim at the slow corner
# take a larger cell of clock_slew_cells: the smallest that brings the slew
# within the aim and moves the arrival at the loads by clock_slew_shift at
# most, else the one that moves it least, so that the balance stays. The
# tree's own buffers are sized so here, and the SRAM clock taps once hung,
# which may move by up to the lead, since an SRAM clock pin that comes
# earlier only widens its inputs' hold.
proc worst_load {net} {
  set worst {0 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_property $pin arrival_max_rise]]
      }
    }
  }
  return $worst
}

proc repair_clock_slew {pattern allowed_shift} {
  global block clock_slew_aim clock_slew_cells
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set ladder [lsearch -exact $clock_slew_cells $master]
    if {![string match $pattern [$inst getName]] || $ladder < 0} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    lassign [worst_load $net] slew arrival
    if {$slew <= $clock_slew_aim} {
      continue
    }
    set best {}
    foreach cell [lrange $clock_slew_cells [expr {$ladder + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lassign [worst_load $net] new_slew new_arrival
      set shift [expr {abs($new_arrival - $arrival)}]
      if {$new_slew <= $clock_slew_aim && (![llength $best] || $shift < [lindex $best 0])} {
        set best [list $shift $cell]
        if {$shift <= $allowed_shift} {
          break
        }
      }
    }
    if {![llength $best]} {
      set best [list 0 [lindex $clock_slew_cells end]]
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    lassign [worst_load $net] new_slew new_arrival
    puts [format "%s: %s for %s, slew %.1f to %.1f ps, arrival moved %.1f ps" [$inst getName] [lindex $best 1] \
      $master $slew $new_slew [expr {$new_arrival - $arrival}]]
    incr resized
  }
  puts "$resized clock buffers resized for slew"
}

if {[info exists clock_slew_aim]} {
  repair_clock_slew clkbuf_* $clock_slew_shift
}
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
# a tap at a load of an ungated tree net, so the tree's net gains only the
# tap's input and the wire between them runs on a branch of its own. The
# pin is aimed ahead of the mean latency of the registers that launch into
# it by sram_clock_lead, which widens the SRAM inputs' hold at the fast
# corner, so that few of them need hold buffers. Of the nets that bring the
# pin within sram_clock_tolerance of that aim, the one with the shortest
# branch is taken. Nets are ranked by a model fitted to such trials on the
# tile, and the best few are tried with the timer at the slow corner.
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
  global dbu sram_clock_trials sram_clock_lead sram_clock_tolerance sram_aim
  set aim $iterm
  if {[dict exists $sram_aim $iterm]} {
    set aim [dict get $sram_aim $iterm]
  }
  set target [expr {[launch_latency $aim] - $sram_clock_lead}]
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
    set miss [expr {abs($predicted - $target)}]
    set cost [expr {$miss > $sram_clock_tolerance ? 1000 + $miss : $distance}]
    lappend ranked [list $cost $net [lrange $nearest 1 2]]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_trials - 1}]]

  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend ranked [list 0 [$input getNet] [$tap getLocation]]
  }
  set sram_pin [get_pins [$aim getName]]
  set best {}
  foreach entry $ranked {
    lassign $entry cost parent location
    $input disconnect
    $input connect $parent
    $tap setLocation {*}$location
    estimate_parasitics -placement
    set offset [expr {[get_property $sram_pin arrival_max_rise] - $target}]
    set branch [expr {(abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)) / double($dbu)}]
    set score [expr {abs($offset) > $sram_clock_tolerance ? 1000 + abs($offset) : $branch}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $offset $branch $parent $location]
    }
  }
  lassign $best score offset branch parent location
  $input disconnect
  $input connect $parent
  $tap setLocation {*}$location
  return [format "%s on %s: aim %.1f ps, off by %+.1f ps, branch %.1f um" [$aim getName] [$parent getName] \
    $target $offset $branch]
}

# Buffers and nets of each SRAM clock pin: tap, branch, buffer, pin net.
set tap_master [[ord::get_db] findMaster $sram_clock_tap]
set hang_master [[ord::get_db] findMaster $sram_clock_buffer]
set taps {}
set index 0
# A gate drives its SRAM pin itself, and its own clock pin is light, so
# the tap's branch ends on it with no buffer beside it.
dict for {iterm root} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set branch [odb::dbNet_create $block sram_clock_branch_$index]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  set new_insts [list $tap]
  if {[dict exists $sram_aim $iterm]} {
    $iterm connect $branch
  } else {
    set buffer [odb::dbInst_create $block $hang_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend new_insts $buffer
  }
  foreach new_inst $new_insts {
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

# A branch longer than sram_clock_repeat gets a repeater halfway, since no
# tap drives the whole wire to the SRAM's side within the slew aim: at the
# top the delta store's SRAMs stand up to 180 um from the nearest ungated
# net of the tree.
if {[info exists sram_clock_repeat]} {
  set index 0
  dict for {iterm tap} $taps {
    set branch [[$tap findITerm Y] getNet]
    foreach load [$branch getITerms] {
      if {[$load isInputSignal]} {
        set buffer_input $load
      }
    }
    lassign [$tap getLocation] tap_x tap_y
    lassign [[$buffer_input getInst] getLocation] buffer_x buffer_y
    if {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y) > $sram_clock_repeat * $dbu} {
      set repeater [odb::dbInst_create $block $hang_master sram_clock_repeater_$index]
      set half [odb::dbNet_create $block sram_clock_half_$index]
      $half setSigType CLOCK
      [$repeater findITerm A] connect $branch
      [$repeater findITerm Y] connect $half
      $buffer_input disconnect
      $buffer_input connect $half
      $repeater setLocation [expr {($tap_x + $buffer_x) / 2}] [expr {($tap_y + $buffer_y) / 2}]
      $repeater setPlacementStatus PLACED
      incr index
    }
  }
  puts "$index SRAM clock branches repeated"
  estimate_parasitics -placement
}
if {[info exists clock_slew_aim]} {
  repair_clock_slew sram_clock_* $sram_clock_lead
}

# SPARE REGISTERS ON THE TREE
# A spare register's clock pin joins the nearest ungated leaf that clocks
# design registers, with no buffer of its own, where that leaf's nearest
# load is within spare_clock_span and its loads keep within the slew limit
# at the slow corner. A buffer on a spare's branch switches at every edge
# and costs more than the short wire. Leaves of clock gates alone arrive
# about 100 ps early and take no spare.
#
# Any other spare gets a chain of spare_clock_buffer from a load of an
# ungated net, a buffer at least every spare_clock_span, so that the branch
# keeps the slew limit. Chains that would land within a stage of the
# registers' mean are tried nearest first with the timer, across first and
# up first, and of the first few that keep the limit the one nearest the
# mean is taken.
set spare_stage_delay 40.0 ;# ps a chain stage, slow corner
# The load of a net nearest to a point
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
      set best [list $distance $tap_x $tap_y $iterm]
    }
  }
  return $best
}
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
      return 1
    }
  }
  return 0
}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}
# Places evenly along an L-shaped path from a load of the tree to the clock
# pin, the first beside the load, across first or up first. Empty if one of
# them falls on a macro or a block, which would push its buffer far away.
proc spare_chain_places {from_x from_y x y count up_first} {
  global spare_blocked
  set across [expr {abs($x - $from_x)}]
  set up [expr {abs($y - $from_y)}]
  set places {}
  for {set k 0} {$k < $count} {incr k} {
    set step [expr {$k * ($across + $up) / double($count)}]
    set first [expr {$up_first ? $up : $across}]
    set along [expr {min($step, $first)}]
    set beyond [expr {max(0.0, $step - $first)}]
    set dx [expr {$up_first ? $beyond : $along}]
    set dy [expr {$up_first ? $along : $beyond}]
    set place_x [expr {round($from_x + ($x >= $from_x ? $dx : -$dx))}]
    set place_y [expr {round($from_y + ($y >= $from_y ? $dy : -$dy))}]
    foreach box $spare_blocked {
      lassign $box x1 y1 x2 y2
      if {$place_x >= $x1 && $place_x <= $x2 && $place_y >= $y1 && $place_y <= $y2} {
        return {}
      }
    }
    lappend places [list $place_x $place_y]
  }
  return $places
}

# A chain of buffers at those places. Returns the nets that they drive.
proc spare_chain {iterm parent places name} {
  global block spare_clock_master
  set nets {}
  set input $parent
  set k 0
  foreach place $places {
    set buffer [odb::dbInst_create $block $spare_clock_master ${name}_$k]
    set net [odb::dbNet_create $block ${name}_${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend nets $net
    set input $net
    incr k
  }
  $iterm connect $input
  return $nets
}
proc spare_unchain {iterm count name} {
  global block
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    odb::dbInst_destroy [$block findInst ${name}_$k]
    odb::dbNet_destroy [$block findNet ${name}_${k}_net]
  }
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
set spare_clock_master [[ord::get_db] findMaster $spare_clock_buffer]
set spare_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set spare_span [expr {round($spare_clock_span * $dbu)}]
dict for {iterm root} $spare_clock_pins {
  if {![dict exists $nets_of $root]} {
    dict set nets_of $root [ungated_nets $root]
  }
  lassign [$iterm getAvgXY] found x y
  set spare_pin [get_pins [$iterm getName]]
  set name clock_[[$iterm getInst] getName]
  set leaves {}
  set ranked {}
  foreach net [dict get $nets_of $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match sram_clock_* [[$driver getInst] getName]]
        || [string match *spare_* [[$driver getInst] getName]]} {
      continue
    }
    set nearest [spare_tap $net $x $y]
    if {![llength $nearest]} {
      continue
    }
    lassign $nearest distance tap_x tap_y load
    set arrival [get_property [get_pins [$load getName]] arrival_max_rise]
    if {[register_leaf $net] && $distance <= $spare_span} {
      lappend leaves [list $distance $net]
    }
    set count [expr {max(1, int(ceil($distance / double($spare_span))),
      round(($spare_target - $arrival) / $spare_stage_delay))}]
    set off_mean [expr {abs($arrival + $count * $spare_stage_delay - $spare_target) > $spare_stage_delay}]
    lappend ranked [list $off_mean $distance $net $tap_x $tap_y $count]
  }

  # Straight on the nearest leaves
  set chosen {}
  foreach entry [lrange [lsort -integer -index 0 $leaves] 0 [expr {$sram_clock_trials - 1}]] {
    lassign $entry distance parent
    $iterm connect $parent
    estimate_parasitics -placement
    set slew [net_slew $parent]
    if {$slew <= $clock_max_slew} {
      set chosen [format "%.1f um from its nearest load" [expr {$distance / double($dbu)}]]
      break
    }
    $iterm disconnect
  }

  # A chain of buffers
  # Chains that miss the mean by more than a stage are tried only where no
  # other keeps the slew limit.
  if {![llength $chosen]} {
    set best {}
    set trials 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
      lassign $entry off_mean distance parent tap_x tap_y count
      if {$off_mean && [llength $best]} {
        break
      }
      set kept 0
      foreach up_first {0 1} {
        set places [spare_chain_places $tap_x $tap_y $x $y $count $up_first]
        if {![llength $places]} {
          continue
        }
        set nets [spare_chain $iterm $parent $places $name]
        estimate_parasitics -placement
        set slew [tcl::mathfunc::max {*}[lmap net [list $parent {*}$nets] {net_slew $net}]]
        set offset [expr {[get_property $spare_pin arrival_max_rise] - $spare_target}]
        spare_unchain $iterm $count $name
        if {$slew > $clock_max_slew} {
          continue
        }
        set kept 1
        if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
          set best [list $offset $parent $places $slew]
        }
      }
      if {$kept && [incr trials] == $sram_clock_trials} {
        break
      }
    }
    if {![llength $best]} {
      error "no chain of buffers within $clock_max_slew ps of slew for [$iterm getName]"
    }
    lassign $best offset parent places slew
    spare_chain $iterm $parent $places $name
    set chosen "by [llength $places] buffers"
  }
  estimate_parasitics -placement
  puts [format "%s on %s %s: slew %.1f ps, target %.1f ps, off by %+.1f ps" [$iterm getName] [$parent getName] $chosen \
    $slew $spare_target [expr {[get_property $spare_pin arrival_max_rise] - $spare_target}]]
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
