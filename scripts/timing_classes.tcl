set level $::env(LEVEL)
set build $::env(BUILD)
set out $::env(CLASSES_OUT)
# Endpoints up to this slack in ps count, 0 for the failing ones only
set slack_max 0.0
if {[info exists ::env(CLASSES_SLACK_MAX)]} {
  set slack_max $::env(CLASSES_SLACK_MAX)
}
set block_masters {}
source flow/scripts/config.tcl
set_thread_count $::env(THREADS)

read_db $build/final/final.odb
set corners {slow fast}
source flow/scripts/read_views.tcl
read_spef -corner slow $build/final/slow.spef
read_spef -corner fast $build/final/fast.spef
set ::clock_tree_built 1
read_sdc $sdc_file

# $(1) endpoint as reported. Pins and ports keep their names; a register's
# data pin stands for the register.
proc endpoint_group {endpoint} {
  regsub {/[A-Z]+$} $endpoint {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {[0-9]+(?=[._$]|$)} $name {#} name
  return $name
}

set stream [open $out w]
foreach {delay corner} {max slow min fast} {
  set report_file $out.$delay.rpt
  report_checks -path_delay $delay -corner $corner -format end -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max > $report_file
  set report_stream [open $report_file]
  set report [read $report_stream]
  close $report_stream
  set groups [dict create]
  set total 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\(\w+\))?\s*$} $line -> endpoint cell required arrival slack]} {
      set group [endpoint_group $endpoint]
      incr total
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] count worst
        dict set groups $group [list [incr count] [expr {min($worst, $slack)}]]
      } else {
        dict set groups $group [list 1 $slack]
      }
    }
  }
  set kind [dict get {max setup min hold} $delay]
  puts $stream "$kind $corner: $total endpoints at or below $slack_max ps"
  set rows {}
  dict for {group values} $groups {
    lappend rows [list $group {*}$values]
  }
  foreach row [lsort -real -index 2 $rows] {
    puts $stream [format "  %-70s %6d %9.1f ps" {*}[lrange $row 0 1] [lindex $row 2]]
  }
}
close $stream
