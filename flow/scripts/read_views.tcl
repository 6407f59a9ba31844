# LIBRARIES
# A session times one corner, or each corner that the stage lists in
# corners, as the repair stages do to hold setup at slow and hold at fast.
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set corner_tag [dict get {slow SS fast FF typical TT} $view_corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    lappend files $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
    }
  }

  # The SRAM views are typical only, so every corner reads the same file and
  # the constraints derate it.
  foreach macro $macro_masters {
    lappend files $liberty_dir/$macro.lib
  }
  foreach block $block_masters {
    lappend files [file dirname $build]/$block/abstract/${block}_$view_corner.lib
  }
  foreach file $files {
    read_liberty {*}$corner_option $file
  }
  dict set liberty_files $view_corner $files
}

# WIRES
# The platform leaves M8 and M9 without resistance, which stops power grid
# analysis, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
set sdc_file $constraints_dir/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# The repair stages time both modes at both corners, because shift mode
# adds the scan paths and the reset bypass, which functional mode holds
# still. The
# functional mode stays the mode of commands. Each call reads the files
# again, as after the clock tree.
set shift_sdc_file $constraints_dir/shift.sdc
proc read_modes {} {
  global sdc_file shift_sdc_file corners liberty_files
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $shift_sdc_file
  if {![info exists ::shift_scenes]} {
    foreach corner $corners {
      define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
    }
    set ::shift_scenes 1
  }
}

# Constraints that a level's repair stages read after the sign-off's own,
# where its settings name a file (repair_sdc_file)
proc read_repair_constraints {args} {
  global repair_sdc_file
  if {[info exists repair_sdc_file]} {
    read_sdc {*}$args $repair_sdc_file
  }
}

# APPROVED CELL LIST
set dont_use_file [file dirname $build]/cells/dont_use.txt
set dont_use_stream [open $dont_use_file]
set dont_use_cells [get_lib_cells -quiet [split [string trim [read $dont_use_stream]]]]
close $dont_use_stream
set_dont_use $dont_use_cells
puts "dont_use: [llength $dont_use_cells] library cells from $dont_use_file"
