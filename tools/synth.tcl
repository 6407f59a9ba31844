proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells go first, since the first file sets the units. Macros and hardened blocks go last.
read_liberty [env_list SYNTH_LIBS]
foreach lib [env_list SYNTH_BLOCK_LIBS] {
  read_liberty $lib
}

set handle [open $::env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $dont_use] == 0} {
  error "empty don't-use list $::env(SYNTH_DONT_USE)"
}
set_dont_use -quiet $dont_use

# DFFHQx4 has no scan twin, so every register must map to a flop that scan insertion can swap.
set_dont_use -quiet {DFFHQx4_ASAP7_75t_*}

# DESIGN RULES
# Registers keep their names and polarity so that sign-off and the equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set blackbox_options {}
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}[env_list SYNTH_RTL]

# CONSTRAINTS
# The constraints may source files from the constraints folder.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) -read_dir [file normalize constraints] $::env(SYNTH_SDC)

# MAPPING
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt

write_netlist $out/netlist.v
