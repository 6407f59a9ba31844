# CLOCKS
# The functional core period in ps bounds the crossings
set core_period 909
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name isp_clk -period 10000 [get_ports isp_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 55 [get_clocks isp_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk isp_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high for the whole test, so resets come from the pins.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set stream_edge [at_mean_arrival isp_clk]

# SCAN CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

set_input_delay {*}$stream_edge -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$stream_edge -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$stream_edge -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$stream_edge -min 0 [get_ports {scan_out[11]}]

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$stream_edge -max 730 $stream_inputs
set_input_delay {*}$stream_edge -min 0 $stream_inputs
set_output_delay {*}$stream_edge -max 730 [get_ports s_axis_tready]
set_output_delay {*}$stream_edge -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$core_edge -max 455 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 455 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# RESETS
# Both reset pins are asynchronous to the tester's clocks and reach synchronizers and the reset bypass, so each path is bounded to one functional core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n isp_rst_n}]
set_false_path -hold -from [get_ports {rst_n isp_rst_n}]

# CROSSINGS BETWEEN clk AND isp_clk
# No chain crosses between the clocks, and the synchronizer first stages that still take functional data are bounded to one core period as in functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks isp_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks isp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks isp_clk]
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks clk]
