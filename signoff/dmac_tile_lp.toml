include = ["signoff/dmac_tile_lp.limits.toml", "signoff/dmac_tile.sources.toml"]
design = "signoff/designs/dmac_tile_lp.json"

# Release 3.0: release 2.2's function with its power recovered, laid out
# anew at 909 ps with spare cells in its base layers.
[files]
synth = "build/dmac_tile/synth/netlist.v"
def = "build/dmac_tile/final/final.def"
gds = "build/dmac_tile/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmac_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmac_tile/shift.sdc"]

# PORT BUDGETS
# Every port is registered on both sides. The top's register beside the tile and
# its channel wire take 60% of the core period (545 ps of 909), and half of
# the shift period.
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
# cross every copy every 5.4 um per rail, their centres 3.044 um (VDD) and
# 2.0 um (VSS) from the tile's origin, and each lands on all 18 M6 pins of
# its net: VDD at 1.593 um and VSS at 1.977 um, then every 5.4 um.
[power]
workload = "+test=workload +cases=build/cases"
