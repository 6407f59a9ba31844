include = ["signoff/dmac_tile.limits.toml", "signoff/dmac_tile.sources.toml"]
design = "signoff/designs/dmac_tile_eco.json"

# Release 1.1: the ECO on release 1.0's routed tile. The RTL and bench are
# the patched copy under build/eco/source, and the reference netlist is the
# patched RTL's synthesis.
[files]
synth = "build/eco/dmac_tile/synth/netlist.v"
def = "build/eco/dmac_tile/final/final.def"
gds = "build/eco/dmac_tile/final/final.gds"

# FROZEN
# Against release 1.0's final tile. The readout's new cones change the
# netlist and the function, so netlist and logic are left out, and their
# cells and wires change the cell rows and every routing layer, so
# base_layers and layers are left out too. Placement is kept but for the
# cells that the netlist update takes away: the 61 gates of release 1.0's
# saturation that nothing reads any more, and _20235_, which it gives the
# function of an AND5 at a new place.
[frozen]
start = "build/dmac_tile/final/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "_19541_", "_19542_", "_19543_", "_19544_", "_19545_", "_19546_", "_19554_", "_19555_",
  "_19556_", "_19557_", "_19558_", "_19559_", "_19567_", "_19568_", "_19569_", "_19570_",
  "_19571_", "_19572_", "_19580_", "_19581_", "_19582_", "_19583_", "_19584_", "_19585_",
  "_19593_", "_19594_", "_19595_", "_19596_", "_19597_", "_19598_", "_19606_", "_19607_",
  "_19608_", "_19609_", "_19610_", "_19611_", "_19619_", "_19620_", "_19621_", "_19622_",
  "_19623_", "_19624_", "_19632_", "_19633_", "_19634_", "_19635_", "_19636_", "_19637_",
  "_19906_", "_19907_", "_20072_", "_20073_", "_20394_", "_20395_", "_20562_", "_20721_",
  "_20722_", "_20883_", "_20884_", "_21038_", "_21039_", "_20235_"
]
reason = "gates of release 1.0's readout cone that the new cone replaces"

# ECO TARGETS
# Derived in the specification, section Release 1.1.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 1200

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmac_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmac_tile/shift.sdc"]

# PORT BUDGETS
# Every port is registered on both sides. The top's register beside the tile and
# its channel wire take 60% of the core period, and half of the shift period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
# The SRAMs' views are the kit's without their placeholder power tables
# (make sram-views), so each counts at the specification's power alone.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/sram_views/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "build/sram_views/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.v"]

# The tile is tested where it stands, so the top's delta store is simulated too.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/sram_views/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# POWER
# The tile is fed where the top's M7 straps land on its M6 supply pins, so
# that the drop along M6 between the straps is counted here. The straps
# cross every copy at a pitch of 10.8 um, their centres 3.044 um (VDD) and
# 2.0 um (VSS) from the tile's origin, and each lands on all 18 M6 pins of
# its net: VDD at 1.593 um and VSS at 1.977 um, then every 5.4 um.
[power]
workload = "test=workload"
