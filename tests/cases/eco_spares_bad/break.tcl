read_db $::env(BAD_ODB)
set block [ord::get_db_block]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The database refuses to change a dont_touch cell or net, so the marks are
# lifted for the move and put back after it.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin [$inst getName]/$pin"
  }
  set objects [list $inst $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

# MAPPING
set stream [open $::env(SPARE_MAP)]
set entries {}
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend entries [list {*}$line]
  }
}
close $stream
set named [lsort -unique [lmap entry $entries {lindex $entry 0}]]

switch $::env(FAULT) {
  used_input {
    # Input B of spare_51_nor2_0, which the mapping puts on eco_payload_n,
    # back on its cluster's TIELO
    if {[lsearch -exact $entries {spare_51_nor2_0 B eco_payload_n}] < 0} {
      error "the mapping does not put spare_51_nor2_0/B on eco_payload_n"
    }
    move_pin [instance spare_51_nor2_0] B [net spare_51_lo]
  }
  unused_input {
    # Input A of spare_02_nand2_0, in a cluster that the mapping leaves
    # alone, from its TIEHI onto a design net that the change taps
    if {[lsearch -glob $named spare_02_*] >= 0} {
      error "the mapping uses cluster spare_02"
    }
    move_pin [instance spare_02_nand2_0] A [net _08399_]
  }
  default {
    error "no fault $::env(FAULT)"
  }
}
write_db $::env(BAD_ODB)
