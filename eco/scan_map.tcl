set build $::env(BUILD)
set start $::env(ECO_START)
set out $::env(ECO_OUT)
file mkdir $out

read_db $start
set block [ord::get_db_block]

# SOURCE OF A NET
# Returns the port, or the instance and pin, that drives a net once buffers
# and inverters are passed, with the number of inversions on the way.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB[0-9]|INV)} $master -> kind]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source within 64 buffers"
}

# FLOPS AND SCAN OUTPUTS
# Where each scan input is fed from, so that the new netlist gets the same chains
set stream [open $out/scan_map.txt w]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {DFF|SDF} [$master getName]]} {
    continue
  }
  set line [list flop [$inst getName] [$master getName]]
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend line $pin [net_source [$iterm getNet]]
    }
  }
  puts $stream $line
  incr flops
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $stream [list port [$bterm getName] [net_source [$bterm getNet]]]
  }
}
close $stream
puts "scan map: $flops flops written to $out/scan_map.txt"
