# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole test.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# BOUNDARY
# The top's scan ports take 2 ns of the 10 ns period, and its wiring to the tile up to 3 ns more, so half of the period is budgeted outside every tile port.
set tile_inputs [get_ports {rst_n tile_id* bc_* cfg_* scan_in*}]
set tile_outputs [get_ports {ro_valid ro_data* scan_out*}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 5000 $tile_inputs
set_input_delay {*}$core_edge -min 0 $tile_inputs
set_output_delay {*}$core_edge -max 5000 $tile_outputs
set_output_delay {*}$core_edge -min 0 $tile_outputs
