set level $::env(LEVEL)
set stage $::env(STAGE)
set stage_dir $::env(STAGE_DIR)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock milliseconds]
file mkdir $out/power $out/activity

proc fail {message} {
  puts "STAGE POWER FAIL $message"
  error $message
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# Names as the simulator and the timer print them, without the escapes of
# the database and DEF
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Activity file keys are quoted Tcl words.
proc quoted {name} {
  return [string map {\\ \\\\ \[ \\\[ \] \\\] $ \\$ \" \\\"} $name]
}

# MACRO POWER
# Each hardened macro counts at a fixed power: the SRAMs at the
# specification's figure, a hardened block at its own measured figure.
set fixed_mw [dict create]
foreach entry $::env(MACRO_MW) {
  if {![regexp {^([^=]+)=([0-9.eE+-]+)$} $entry -> master milliwatts]} {
    fail "unreadable macro power '$entry'"
  }
  dict set fixed_mw $master $milliwatts
}

set sram_views [lsort [glob -nocomplain $::env(SRAM_VIEWS)/*.lib]]
if {![llength $sram_views]} {
  fail "no SRAM view in $::env(SRAM_VIEWS)"
}
set block_masters {}
if {[info exists ::env(BLOCKS)]} {
  set block_masters $::env(BLOCKS)
}

# DESIGN
set db_file [require_file $::env(STAGE_DB)]
if {[file extension $db_file] eq ".odb"} {
  read_db $db_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $sram_views {
    read_lef [require_file $platform/lef/[file rootname [file tail $view]].lef]
  }
  foreach block $block_masters {
    read_lef [require_file $::env(BLOCK_VIEWS)/$block.lef]
  }
  read_def $db_file
}
set block [ord::get_db_block]

# TYPICAL LIBRARIES
set liberty_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [require_file $liberty_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
  read_liberty [require_file $liberty_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz]
  foreach group {AO OA SIMPLE} {
    read_liberty [require_file $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz]
  }
}
foreach view $sram_views {
  read_liberty $view
}
foreach block_master $block_masters {
  read_liberty [require_file $::env(BLOCK_VIEWS)/${block_master}_typical.lib]
}

# CONSTRAINTS
# From the clock tree stage on, the constraints are read as the flow reads
# them after the tree, and the clocks are propagated.
set after_tree [expr {$stage in {cts route final}}]
if {$after_tree} {
  set ::clock_tree_built 1
}
read_sdc [require_file $::env(SDC)]
if {$after_tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted at the final stage, estimated from the placement before it, with
# the clock wires on M5 after the tree as the flow estimates them.
switch $stage {
  place {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  cts -
  route {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  final {
    read_spef [require_file $stage_dir/typical.spef]
  }
  default {
    fail "unknown stage $stage"
  }
}

# WORKLOAD ACTIVITY
set saif_file [require_file $::env(SAIF)]
set scope $::env(SCOPE)
read_saif -scope $scope $saif_file

# The same file is read here for the activity table and the annotation
# count: toggles and time high of the ports (the scope's own nets) and of
# each pin of a cell directly below the scope.
proc read_activity {file scope} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set scope_path [split $scope /]
  set path {}
  set blocks {}
  set where {}
  set found 0
  set duration {}
  set unit {}
  set ports [dict create]
  set pins [dict create]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$} $line -> name low high toggles]} {
      if {[lindex $blocks end] ne "NET"} {
        fail "$file line $number: a net outside a NET block"
      }
      if {$where eq "ports"} {
        dict set ports [plain $name] [list $toggles $high]
      } elseif {$where eq "pins"} {
        dict set pins [lindex $path end]/[plain $name] [list $toggles $high]
      }
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path [plain $name]
      lappend blocks INSTANCE
    } elseif {$line eq "(NET"} {
      lappend blocks NET
      continue
    } elseif {$line eq ")"} {
      if {![llength $blocks]} {
        fail "$file line $number: unbalanced parenthesis"
      }
      if {[lindex $blocks end] eq "INSTANCE"} {
        set path [lrange $path 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
    } elseif {$line eq "(SAIFILE"} {
      lappend blocks SAIFILE
      continue
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us|ms|s)\)$} $line -> scale unit]} {
      set unit [expr {$scale * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0} $unit]}]
      continue
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION) .*\)$} $line]
              || $line eq "" || [string match //* $line]} {
      continue
    } else {
      fail "$file line $number: unparsed line '$line'"
    }

    if {$path eq $scope_path} {
      set where ports
      set found 1
    } elseif {[lrange $path 0 end-1] eq $scope_path} {
      set where pins
    } else {
      set where {}
    }
  }
  if {[llength $blocks]} {
    fail "$file ends inside a block"
  }
  if {$duration eq "" || $unit eq "" || $duration == 0} {
    fail "$file has no duration or time scale"
  }
  if {!$found} {
    fail "no instance $scope in $file"
  }
  return [list $duration $unit $ports $pins]
}

lassign [read_activity $saif_file $scope] duration unit port_activity pin_activity
set workload_s [expr {$duration * $unit}]

# Toggles per second and the share of time high
proc activity {entry} {
  global duration workload_s
  lassign $entry toggles high
  return [list [expr {$toggles / $workload_s}] [expr {double($high) / $duration}]]
}
puts [format "workload %.3f ns, %d ports and %d pins in scope %s" \
  [expr {$workload_s * 1e9}] [dict size $port_activity] [dict size $pin_activity] $scope]

# ANNOTATION
# Every signal pin of the level that is on a net counts, clock pins
# included. The simulator names a one-bit vector without its index.
proc find_activity {activities key} {
  if {[dict exists $activities $key]} {
    return $key
  }
  if {[string match {*\[0\]} $key] && [dict exists $activities [string range $key 0 end-3]]} {
    return [string range $key 0 end-3]
  }
  return {}
}

set pin_count 0
set annotated 0
set unannotated {}
set table {}
set masters [dict create]
foreach inst [$block getInsts] {
  set inst_name [plain [$inst getName]]
  dict set masters $inst_name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set found [find_activity $pin_activity $inst_name/$pin_name]
    if {$found ne ""} {
      lappend table $inst_name.$pin_name $found
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    incr pin_count
    if {$found ne ""} {
      incr annotated
    } else {
      lappend unannotated $inst_name/$pin_name
    }
  }
}
if {!$pin_count} {
  fail "no connected pin in $db_file"
}
set share [expr {100.0 * $annotated / $pin_count}]
set stream [open $out/power/unannotated.txt w]
puts $stream [join $unannotated \n]
close $stream
puts [format "annotated %.2f%% of %d pins (at least 95%%), %d without activity in %s" \
  $share $pin_count [llength $unannotated] $out/power/unannotated.txt]
if {$share < 95.0} {
  fail [format "only %.2f%% of %d pins have activity from %s" $share $pin_count $saif_file]
}

# The timer's own reading of the file must reach the same pins.
set timer_count 0
set timer_annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr timer_count
  if {[lindex [get_property $pin activity] 2] ni {propagated default unknown}} {
    incr timer_annotated
  }
}
set timer_share [expr {$timer_count ? 100.0 * $timer_annotated / $timer_count : 0.0}]
puts [format "the timer has workload activity on %.2f%% of %d pins" $timer_share $timer_count]
if {$timer_share < 95.0} {
  fail [format "the timer took activity from %s for only %.2f%% of %d pins" $saif_file $timer_share $timer_count]
}

# ACTIVITY TABLE
set stream [open $out/activity/activity.tcl w]
foreach port [lsort [dict keys $port_activity]] {
  if {[$block findBTerm $port] ne "NULL" || [$block findBTerm $port\[0\]] ne "NULL"} {
    puts $stream [format {set "::so::activity(%s)" {%.6g %.6g}} [quoted $port] {*}[activity [dict get $port_activity $port]]]
  }
}
foreach {name key} $table {
  puts $stream [format {set "::so::activity(%s)" {%.6g %.6g}} [quoted $name] {*}[activity [dict get $pin_activity $key]]]
}
close $stream

# POWER
set reports $out/power
report_power -digits 4 > $reports/report.txt
report_power -format json -digits 8 > $reports/groups.json
set stream [open $reports/groups.json]
set text [read $stream]
close $stream
set groups [dict create]
foreach {match group internal switching leakage total} [regexp -all -inline \
    {"(\w+)": \{\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": ([^\s,\}]+)} $text] {
  dict set groups $group [list $internal $switching $leakage $total]
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail "no $group group in $reports/groups.json"
  }
}

set instance_power [dict create]
report_power -instances [get_cells *] -format json -digits 8 > $reports/instances.json
set stream [open $reports/instances.json]
set text [read $stream]
close $stream
foreach {match name internal switching leakage total} [regexp -all -inline \
    {"name": "((?:[^"\\]|\\.)*)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": ([^\s,\}]+)} $text] {
  dict set instance_power [plain $name] [list $internal $switching $leakage $total]
}
file delete $reports/instances.json
if {[dict size $instance_power] != [dict size $masters]} {
  fail "power of [dict size $instance_power] instances reported, the level has [dict size $masters]"
}

# MACRO OUTPUTS
# Where the timer leaves a macro's clocked outputs without activity, as
# OpenROAD's own power engine does, their nets' switching is added from the
# workload at the timer's load capacitance, and is counted with the macro.
# The registers that these nets feed then lack their data pin's internal
# power.
set supply_volts 0.7  ;# TT supply of the kit's libraries
set macro_instances [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_instances [[$inst getMaster] getName] [plain [$inst getName]]
  }
}
set added_w 0.0
set added_pins 0
set scene [sta::cmd_scene]
dict for {master names} $macro_instances {
  foreach cell [get_cells -quiet -filter "ref_name==$master" *] {
    set name [plain [get_full_name $cell]]
    set added_instance_w 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set key [plain [get_full_name $pin]]
      if {[lindex [get_property $pin activity] 2] ne "unknown" || ![dict exists $pin_activity $key]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      lassign [activity [dict get $pin_activity $key]] density duty
      set added_instance_w [expr {$added_instance_w + 0.5 * [$net capacitance $scene max] * $supply_volts ** 2 * $density}]
      incr added_pins
    }
    if {$added_instance_w > 0} {
      lassign [dict get $instance_power $name] internal switching leakage total
      dict set instance_power $name [list $internal [expr {$switching + $added_instance_w}] $leakage \
        [expr {$total + $added_instance_w}]]
      set added_w [expr {$added_w + $added_instance_w}]
    }
  }
}
if {$added_pins} {
  puts [format "switching of %d macro output nets added from the workload: %.4f mW" $added_pins [expr {$added_w * 1e3}]]
}

set fixed_w 0.0
dict for {master names} $macro_instances {
  if {![dict exists $fixed_mw $master]} {
    fail "no stated power for the [llength $names] instances of $master"
  }
  set fixed_w [expr {$fixed_w + [llength $names] * [dict get $fixed_mw $master] * 1e-3}]
  puts [format "%d x %s at %s mW" [llength $names] $master [dict get $fixed_mw $master]]
}

# INSTANCE TABLE
set stream [open $reports/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name [lsort [dict keys $instance_power]] {
  puts $stream [join [list $name [dict get $masters $name] {*}[dict get $instance_power $name]] \t]
}
close $stream

# FIGURES
proc group_mw {group field} {
  global groups
  return [expr {[lindex [dict get $groups $group] [lsearch {internal switching leakage total} $field]] * 1e3}]
}
set figures [dict create \
  power_mw [expr {[group_mw Total total] + ($added_w + $fixed_w) * 1e3}] \
  clock_power_mw [group_mw Clock total] \
  sequential_power_mw [group_mw Sequential total] \
  combinational_power_mw [group_mw Combinational total] \
  macro_power_mw [expr {[group_mw Macro total] + ($added_w + $fixed_w) * 1e3}] \
  pad_power_mw [group_mw Pad total] \
  leakage_power_mw [group_mw Total leakage] \
  internal_power_mw [group_mw Total internal] \
  switching_power_mw [expr {[group_mw Total switching] + $added_w * 1e3}] \
  workload_ns [expr {$workload_s * 1e9}]]
dict set figures workload_energy_nj [expr {[dict get $figures power_mw] * [dict get $figures workload_ns] * 1e-3}]

set power_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set stream [open $out/report.json w]
puts $stream "\{"
puts $stream "  \"level\": \"$level\","
puts $stream "  \"stage\": \"$stage\","
puts $stream "  \"scope\": \"$scope\","
puts $stream "  \"figures\": \{"
set entries {}
dict for {figure value} $figures {
  lappend entries [format "    \"%s\": %.9g" $figure $value]
}
puts $stream [join $entries ",\n"]
puts $stream "  \},"
puts $stream [format "  \"annotated\": {\"pins\": %d, \"annotated\": %d, \"share_pct\": %.3f, \"timer_share_pct\": %.3f}," \
  $pin_count $annotated $share $timer_share]
set seconds [list [format {"power": %.1f} $power_seconds]]
foreach {name variable} {build BUILD_SECONDS simulation SIMULATION_SECONDS} {
  if {[info exists ::env($variable)]} {
    lappend seconds [format {"%s": %s} $name $::env($variable)]
  }
}
puts $stream "  \"seconds\": \{[join $seconds {, }]\}"
puts $stream "\}"
close $stream

puts [format "STAGE POWER %s %s: %.3f mW (clock %.3f, registers %.3f, combinational %.3f, macros %.3f, leakage %.4f; internal %.3f, switching %.3f) over %.3f ns" \
  $level $stage {*}[lmap figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw \
  leakage_power_mw internal_power_mw switching_power_mw workload_ns} {dict get $figures $figure}]]
