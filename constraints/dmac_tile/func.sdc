# CLOCKS
# Core period in ps (1.1 GHz)
set core_period 909
create_clock -name clk -period $core_period [get_ports clk]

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
# Functional mode holds scan shift off at every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset bypass of scan capture off.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# BOUNDARY
# Every port is registered on both sides. The top's register beside the tile and its channel wire take 60% of the period (545 ps at 909 ps), which leaves the rest, uncertainty included, for the port buffer, edge wiring and setup or clock to output inside the tile.
set tile_budget [expr {round(0.6 * $core_period)}]
set tile_inputs [get_ports {rst_n tile_id* bc_* cfg_* scan_in*}]
set tile_outputs [get_ports {ro_valid ro_data* scan_out*}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max $tile_budget $tile_inputs
set_input_delay {*}$core_edge -min 0 $tile_inputs
set_output_delay {*}$core_edge -max $tile_budget $tile_outputs
set_output_delay {*}$core_edge -min 0 $tile_outputs
