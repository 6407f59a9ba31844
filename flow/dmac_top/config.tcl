# VIEWS
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set block_masters {dmac_tile}

# FLOORPLAN
set core_margin 1.08
set outline_aspect 1.5
set notch_width 0.4
set notch_height 0.5
set tile_channel 12.0
# The stretch of that channel, west of its east end, that the placer keeps
# free of cells. Of 60 and 90 um, 60 left the fewest overflows at a trial
# global route and kept the setup slack.
set mouth_length 60.0
set macro_halo 1.0
set sram_spacing 0.1
set row_min_width 14.0

# The strip under the notch holds the register stages towards u_tile3, and
# the strip along the notch's west edge holds the stream input unit.
set notch_strip 20.0
set stream_strip 16.0
set top_region_utilization 0.5

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set grid_pin_layer M9
set rail_width 0.018
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M7 {-width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0}
  M8 {-width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0}
  M9 {-width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0}
}
set sram_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3}
}
set grid_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
  {M6 M7} {-cut_pitch 0.078}
  {M7 M8} {}
  {M8 M9} {-cut_pitch 0.114}
}
# The tile's own drop analysis is fed where these straps cross its M6 pins
# (make power-sources). A tile's current enters the top's grid on its M6
# pins, so its M7 straps stand twice as dense over the tiles as elsewhere.
set block_straps {-width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0}

# SCAN
set scan_chains {8 clk 9 clk 10 clk 11 isp_clk}
set sync_first_stage {(^|[./])meta\M}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
# The channel between the tiles carries every bus on its horizontal layers,
# so the top's cells are spread thinner than the tile's. Of densities 0.35
# to 0.6, 0.45 left the fewest overflows at a trial global route.
set place_density 0.45
set place_pad 1

# CLOCK TREE
# The tree builder reads each tile's clock insertion from its timing view,
# so the top's registers beside the tiles come out balanced to it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Above the tree builder's reserve for routing, as in the tile
set clock_max_skew 40
# The trunks to the tiles and the notch ran up to 110 ps of slew at the
# slow corner on wires of over 100 um between two cells.
set clock_buffer_distance 80
set clock_max_slew 60
set clock_slew_aim 50
set clock_slew_shift 2
set clock_slew_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# SRAM clock pins
set sram_clock_tap BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx6f_ASAP7_75t_L
# The top's SRAM inputs have 149 ps of setup slack or more at the tree
# stage, and the nets near the delta store arrive well ahead of its
# registers, so its clock pins may come 20 to 100 ps early and their
# branches stay short.
set sram_clock_lead 60
set sram_clock_tolerance 40
set sram_clock_repeat 80
set sram_clock_trials 6

# PORT BUFFERS
# In R23 setup repair at placement took out the buffer of m_axis_tready.
set keep_input_buffers 1

# SPARE CELLS
# Clusters of spare cells for a metal-only fix (flow/scripts/spares.tcl):
# every logic cell within 25 um of a cluster, the channels between the tiles
# excepted and kept free of clusters.
set spare_reach 25.0
set spare_channel_width $tile_channel
# Spare register clocks, as in the tile
set spare_clock_buffer BUFx2_ASAP7_75t_L
set spare_clock_span 40.0

# TIMING REPAIR
set setup_margin 10
set hold_margin 10
# The repair stages read flow/dmac_top/repair.sdc after the constraints
# (the sign-off reads the constraints alone): the output stream's budget
# less the margin that the tree stage measures between the flat and the
# top's own clock reference (output_margin_clock).
set repair_sdc_file flow/dmac_top/repair.sdc
set output_margin_clock clk

# ROUTING
# The top uses a tenth of its tracks, but the channel between u_tile0 and
# u_tile1 carries its buses on M2, M4 and M6 alone, so the horizontal
# layers keep more of their capacity than the vertical ones.
set route_adjustments {M2 0.1 M3 0.25 M4 0.1 M5 0.25 M6 0.1 M7 0.15}
set route_setup_margin 5
set route_hold_margin 8

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
