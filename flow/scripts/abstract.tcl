set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)

# The hand-off views of either level come from its final database, into a
# folder of their own.
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set abstract_source $::env(ABSTRACT_SOURCE)
}
set folder $build/abstract
if {[info exists ::env(ABSTRACT_FOLDER)]} {
  set folder $::env(ABSTRACT_FOLDER)
}
file mkdir $folder

# DESIGN
read_db $build/$abstract_source/$abstract_source.odb
source flow/scripts/read_views.tcl

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock to output. The constraints
# are read from a copy without port drivers, because a driver on the clock
# port adds its delay to every arc. Behind the tree the clocks are propagated, and the port
# budgets count from the registers' mean clock arrival.
if {$abstract_source in {cts route final}} {
  set ::clock_tree_built 1
}
# Files that the constraints source are written into the copy in their
# place, so that no driver comes back with them.
proc sdc_lines_without_drivers {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend kept {*}[sdc_lines_without_drivers $included]
      continue
    }
    lappend kept $line
  }
  return $kept
}
set model_sdc_file $folder/${level}_no_drivers.sdc
set model_sdc_stream [open $model_sdc_file w]
puts $model_sdc_stream [join [sdc_lines_without_drivers $sdc_file] \n]
close $model_sdc_stream
read_sdc $model_sdc_file
if {$abstract_source eq "final"} {
  read_spef $build/final/$corner.spef
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVAL
# The number of registers of each clock and their mean arrival from the
# clock pin, which a level above counts into the mean over every register
# (flow/scripts/output_margin.tcl). The arrivals are those that the
# constraints' helper measures for its reference; before the tree there are
# none. A level with blocks records nothing, since their registers are not
# in its session.
if {![llength $block_masters]} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set clock_stream [open $folder/${level}_$corner.clock w]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set found [::clock_arrival::sinks [get_name $clock]]
    if {[dict size $found] != 1} {
      continue
    }
    set pins [lindex [dict values $found] 0]
    puts $clock_stream [format "clock %s registers %d mean %.1f ps" [get_name $clock] [dict size $pins] \
      [::clock_arrival::mean $pins]]
  }
  close $clock_stream
}

# TIMING VIEW
write_timing_model \
  -library_name ${level}_$corner \
  -cell_name $level \
  $folder/${level}_$corner.lib

# PHYSICAL VIEW
# Every layer the block uses is closed over its whole outline, so the top
# routes across a tile on M7 alone. A LEF outline is a rectangle, so the top's
# view closes its notch as well.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
