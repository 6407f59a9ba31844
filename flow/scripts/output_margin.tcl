# OUTPUT STREAM MARGIN
# The constraints give the output stream's ports a budget that counts from
# the register nearest the mean clock arrival of clk. In the top's own
# timing that mean counts the top's registers alone, since a tile is a timing
# view without registers; in the flat timing of both levels it counts every
# register of clk, the tiles' included. Where the flat reference arrives
# earlier, the flat budget is shorter by the difference, so the repair stages
# take that difference off the output stream's budget (repair_sdc_file reads
# ::output_margin_ps). Before the tree both references are the ideal clock
# edge and the margin is 0.
#
# The tiles' side comes from each tile's abstract, whose slow view records
# the number of its registers of clk and their mean arrival from its clock
# pin (flow/scripts/abstract.tcl). A tile register then arrives at the tile's
# clock pin arrival in the top plus that mean.

# The clock's rising arrival at a pin at the slow corner, in ps, midway
# between early and late, read as the constraints' helper reads a register's.
proc output_margin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "output margin: no arrival of $clock at the slow corner at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 - $rise}]
}

# Writes the figures to $file and returns the margin in whole ps.
proc output_margin {clock file} {
  global block_masters build
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found slow] || ![dict size [dict get $found slow]]} {
    error "output margin: $clock reaches no register at the slow corner"
  }
  set pins [dict get $found slow]
  set top_count [dict size $pins]
  set top_mean [::clock_arrival::mean $pins]

  # The top's own reference: the register that the constraints choose.
  set reference [lindex [at_mean_arrival $clock] end]
  if {![dict exists $pins $reference]} {
    error "output margin: the reference of $clock is no register of the top"
  }
  set reference_arrival [dict get $pins $reference]

  # Every register of the clock, the tiles' included.
  set sum [expr {$top_mean * $top_count}]
  set count $top_count
  set lines {}
  foreach master $block_masters {
    set figures_file [file dirname $build]/$master/abstract/${master}_slow.clock
    if {![file exists $figures_file]} {
      error "output margin: $figures_file is missing"
    }
    set stream [open $figures_file]
    set figures [read $stream]
    close $stream
    if {![regexp "clock $clock registers (\\d+) mean (\\S+) ps" $figures -> tile_count tile_mean]} {
      error "output margin: no figures of $clock in $figures_file"
    }
    set instances [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $instances]} {
      error "output margin: no instance of $master"
    }
    foreach instance $instances {
      set pin [get_pins [get_full_name $instance]/$clock]
      set arrival [output_margin_arrival $pin $clock]
      set sum [expr {$sum + $tile_count * ($arrival + $tile_mean)}]
      incr count $tile_count
      lappend lines [format "%s: clock pin %.1f ps, %d registers at a mean of %.1f ps from it" \
        [get_full_name $instance] $arrival $tile_count $tile_mean]
    }
  }
  set flat_mean [expr {$sum / $count}]
  set margin [expr {max(0, int(ceil($reference_arrival - $flat_mean)))}]

  set stream [open $file w]
  puts $stream "Output stream margin at the slow corner, clock $clock"
  puts $stream [format "top: %d registers, mean %.1f ps; reference %s at %.1f ps" \
    $top_count $top_mean [get_full_name $reference] $reference_arrival]
  foreach line $lines {
    puts $stream $line
  }
  puts $stream [format "every register: %d, mean %.1f ps" $count $flat_mean]
  puts $stream "margin $margin ps"
  close $stream
  return $margin
}
