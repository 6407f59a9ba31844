# The top of the 1.2 GHz grade: release 1.0's settings (flow/dmac_top), with
# the changes below.
source flow/dmac_top/config.tcl

# PORT BUFFERS
# In R23 setup repair at placement took out the buffer of m_axis_tready.
set keep_input_buffers 1

# OUTPUT STAGE
# The registers of the output stream and the cells between them and the
# m_axis ports stand in a region at the west end of the channel between
# u_tile0 and u_tile1, where the ports are, west of the tiles' own pins
# (which start 31 um from the tiles' west edge). The readout's row buffers
# stay by the tiles, and the one-cycle path from them carries the data along
# the channel, where the output path used to.
set output_stage_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}
set output_stage_length 20.0
