# The tile of the 1.2 GHz grade: release 1.0's settings (flow/dmac_tile),
# with the changes below.
source flow/dmac_tile/config.tcl

# FLOOR PLAN
# The released core, 2,498 sites by 354 rows inside the 1.08 um margin
# (137.05 x 97.74 um), so that the grade drops into the released top.
set fixed_core_sites {2498 354}

# SCAN
# Every scan flop in LVT: the launching flop's clock to output and the
# capturing flop's setup are on every register path.
set scan_flop_vt L

# PINS
# The released tile's pins, each on its released layer and place
# (make pin-template writes the file from release 1.0's abstract).
set pin_template flow/dmac_tile_1200/pins.tcl

# POWER GRID
# The core's straps stop at the weight SRAMs' halo, so the VDD rail of the row
# beneath them reaches the straps only at its ends, 37.8 um apart. At 833 ps
# the clock tree's root landed in its middle and read the tile's worst drop
# (0.83% of VDD in R21). Stretches longer than this get a placement blockage.
set rail_feed_span 25.0

# SPARE CELLS
# Clusters of spare cells for a metal-only fix (flow/scripts/spares.tcl):
# every row site within 25 um of a cluster, none in the band along the pin
# edge that the floor plan keeps for the port logic. The weight SRAMs stand
# right under that band, so a site in the band over their middle lies
# 25.9 um from the nearest place outside it: the band's sites get 26.5 um.
set spare_reach 25.0
set spare_pin_band $port_clearance
set spare_band_reach 26.5
