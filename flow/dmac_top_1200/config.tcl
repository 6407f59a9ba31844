# The top of the 1.2 GHz grade: release 1.0's settings (flow/dmac_top), with
# the changes below.
source flow/dmac_top/config.tcl

# PORT BUFFERS
# In R23 setup repair at placement took out the buffer of m_axis_tready.
set keep_input_buffers 1

# TIMING REPAIR
# The repair stages read flow/dmac_top_1200/repair.sdc after the
# constraints (the sign-off reads the constraints alone): the output
# stream's budget less the margin that the tree stage measures between the
# flat and the top's own clock reference (output_margin_clock).
set repair_sdc_file flow/dmac_top_1200/repair.sdc
set output_margin_clock clk

# SPARE CELLS
# Clusters of spare cells for a metal-only fix (flow/scripts/spares.tcl):
# every row site within 25 um of a cluster, the channels between the tiles
# excepted and kept free of clusters.
set spare_reach 25.0
set spare_channel_width $tile_channel
