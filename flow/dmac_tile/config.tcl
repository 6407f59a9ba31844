# VIEWS
set macro_masters {fakeregfile_64x64 fakeram_256x64}

# FLOORPLAN
set core_utilization 0.52
set core_aspect 0.89
set core_margin 1.08
# The released core, 2,498 sites by 354 rows inside the 1.08 um margin
# (137.05 x 97.74 um), so that the tile drops into the released top
set fixed_core_sites {2498 354}
set macro_halo 1.0
set sram_spacing 0.1
set row_min_width 14.0

# The south channels between SRAM pairs hold the bank adders, so each must
# keep a tapped row of 14 um between the halos of its two walls.
set logic_channel 17.0
set port_clearance 8.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.192
# The released tile's pins, each on its released layer and place
# (make pin-template writes the file from the released abstract)
set pin_template flow/dmac_tile/pins.tcl

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set grid_pin_layer M6
set rail_width 0.018
# M5 straps at half the kit's pitch put two pairs over every SRAM and
# halved the estimated drop.
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set sram_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3}
}
set grid_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
}
# The core's straps stop at the weight SRAMs' halo, so the VDD rail of the row
# beneath them reaches the straps only at its ends, 37.8 um apart. At 833 ps
# the clock tree's root landed in its middle and read the tile's worst drop
# (0.83% of VDD in R21). Stretches longer than this get a placement blockage.
set rail_feed_span 25.0

# SCAN
set scan_chains {0 clk 1 clk}
set sync_first_stage {(^|[./])meta\M}
# Every scan flop in LVT: the launching flop's clock to output and the
# capturing flop's setup are on every register path.
set scan_flop_vt L

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set place_pad 1

# SPARE CELLS
# Clusters of spare cells for a metal-only fix (flow/scripts/spares.tcl):
# every logic cell within 25 um of a cluster, none in the band along the pin
# edge that the floor plan keeps for the port logic. The weight SRAMs stand
# right under that band, so a site in the band over their middle lies
# 25.9 um from the nearest place outside it: the band's sites get 26.5 um.
set spare_reach 25.0
set spare_pin_band $port_clearance
set spare_band_reach 26.5
# Spare register clocks (flow/scripts/cts.tcl): straight on a leaf within
# 40 um, else a chain of small buffers at most 40 um apart
set spare_clock_buffer BUFx2_ASAP7_75t_L
set spare_clock_span 40.0

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_port_root_buffer BUFx24_ASAP7_75t_L
set clock_port_reach 50
# The tree builder keeps about 38 ps of skew in reserve for routing. Under a
# bound below that it builds for the least skew, with small leaves and
# chains of buffers that only delay; above it the leaves fill up to the
# slew aim and the tree comes out with 9 to 14 ps of skew.
set clock_max_skew 40
set clock_max_slew 60
set clock_slew_aim 50
set clock_slew_shift 2
set clock_slew_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# SRAM clock pins
set sram_clock_tap BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_lead 30
set sram_clock_tolerance 10
set sram_clock_trials 6

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# ROUTING
# Global routes overflowed at the corners of the weight SRAMs' pin edges:
# first on the horizontal layers, so M4 and M6 keep more of their tracks,
# then, once each SRAM had M5 straps of its own, on the vertical ones.
set route_adjustments {M2 0.2 M3 0.2 M4 0.15 M5 0.2 M6 0.15}
set route_setup_margin 5
set route_hold_margin 8

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ABSTRACT
# The hand-off views come from the routed and extracted tile.
set abstract_source final
