set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set sram_lib_dir $::env(SRAM_LIB_DIR)
set report $::env(REPORT)

# LIBRARIES
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $sram_lib_dir/$macro.lib
}
if {$level eq "dmac_top"} {
  read_liberty [file dirname $build]/dmac_tile/abstract/dmac_tile_$corner.lib
}

# DESIGN
read_verilog $build/final/final.v
link_design $level
read_spef $build/final/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc

# PATHS THROUGH THE SRAMS
set macros [get_cells -filter "ref_name =~ fake*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set stream [open $report w]
puts $stream "$level $corner, SRAM views from $sram_lib_dir, [llength $macros] SRAMs"
close $stream
foreach delay {max min} {
  report_worst_slack -$delay -digits 4 >> $report
  report_tns -$delay -digits 4 >> $report
  report_checks -path_delay $delay -to $macro_inputs -group_path_count 5 -digits 4 -format end >> $report
  report_checks -path_delay $delay -from $macro_outputs -group_path_count 5 -digits 4 -format end >> $report
  report_checks -path_delay $delay -through $macro_outputs -digits 4 >> $report
}
