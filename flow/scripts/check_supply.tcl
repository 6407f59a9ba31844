# SUPPLY CONNECTIONS
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected throughout"
  }
}
