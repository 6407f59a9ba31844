# The top of the 1.2 GHz grade: release 1.0's settings (flow/dmac_top), with
# the changes below.
source flow/dmac_top/config.tcl
