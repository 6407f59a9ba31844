# Lists the instances and nets of the start database that are dont_touch,
# which its DEF does not keep.
read_db $::env(ECO_START_DB)
set stream [open $::env(ECO_OUT) w]
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $stream "instance [$inst getName]"
    incr count
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $stream "net [$net getName]"
    incr count
  }
}
close $stream
puts "dont_touch: $count instances and nets"
