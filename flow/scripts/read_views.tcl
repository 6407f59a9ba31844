# STANDARD CELLS
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
  }
}

# MACROS
# The SRAM views are typical only, so every corner reads the same file and
# the constraints derate it.
foreach macro $macro_masters {
  read_liberty $liberty_dir/$macro.lib
}
foreach block $block_masters {
  read_liberty [file dirname $build]/$block/abstract/${block}_$corner.lib
}

# WIRES
# The platform leaves M8 and M9 without resistance, which stops power grid
# analysis, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
set sdc_file constraints/$level/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# APPROVED CELL LIST
set dont_use_file [file dirname $build]/cells/dont_use.txt
set dont_use_stream [open $dont_use_file]
set dont_use_cells [get_lib_cells -quiet [split [string trim [read $dont_use_stream]]]]
close $dont_use_stream
set_dont_use $dont_use_cells
puts "dont_use: [llength $dont_use_cells] library cells from $dont_use_file"
