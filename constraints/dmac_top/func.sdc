# CLOCKS
# Core period in ps (1.1 GHz)
set core_period 909
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name isp_clk -period 1818 [get_ports isp_clk]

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
# Functional mode holds scan shift off at every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes resets from the synchronizers, not from the reset pins.
set_case_analysis 0 [get_ports test_mode]
# The chain inputs stay static in functional mode, where no flop takes them while scan_en is low.
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser* s_axis_tlast}]
set stream_edge [at_mean_arrival isp_clk]
set_input_delay {*}$stream_edge -max 730 $stream_inputs
set_input_delay {*}$stream_edge -min 0 $stream_inputs
set_output_delay {*}$stream_edge -max 730 [get_ports s_axis_tready]
set_output_delay {*}$stream_edge -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 455 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_edge -max 455 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# SCAN OUTPUTS
# Nothing samples the chain outputs in functional mode, so they keep only a tenth of the period.
set_output_delay {*}$core_edge -max [expr {round(0.1 * $core_period)}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$stream_edge -max 182 [get_ports {scan_out[11]}]
set_output_delay {*}$stream_edge -min 0 [get_ports {scan_out[11]}]

# RESETS
# Both reset pins are asynchronous and reach only synchronizer first stages, so each path is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n isp_rst_n}]
set_false_path -hold -from [get_ports {rst_n isp_rst_n}]

# CROSSINGS BETWEEN clk AND isp_clk
# The clocks are asynchronous. Every crossing ends at a synchronizer or at a FIFO word that is held until its pointer has passed one, so each path is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks isp_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks isp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks isp_clk]
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks clk]
