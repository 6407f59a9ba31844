include = "signoff/dmac_tile.limits.toml"
design = "signoff/designs/dmac_tile.json"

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
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.v"]

# The tile is tested where it stands, so the top's delta store is simulated too.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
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
sources.VDD = [
  ["M6", 3.044, 1.593], ["M6", 3.044, 6.993], ["M6", 3.044, 12.393], ["M6", 3.044, 17.793], ["M6", 3.044, 23.193], ["M6", 3.044, 28.593], ["M6", 3.044, 33.993], ["M6", 3.044, 39.393], ["M6", 3.044, 44.793], ["M6", 3.044, 50.193], ["M6", 3.044, 55.593], ["M6", 3.044, 60.993], ["M6", 3.044, 66.393], ["M6", 3.044, 71.793], ["M6", 3.044, 77.193], ["M6", 3.044, 82.593], ["M6", 3.044, 87.993], ["M6", 3.044, 93.393],
  ["M6", 13.844, 1.593], ["M6", 13.844, 6.993], ["M6", 13.844, 12.393], ["M6", 13.844, 17.793], ["M6", 13.844, 23.193], ["M6", 13.844, 28.593], ["M6", 13.844, 33.993], ["M6", 13.844, 39.393], ["M6", 13.844, 44.793], ["M6", 13.844, 50.193], ["M6", 13.844, 55.593], ["M6", 13.844, 60.993], ["M6", 13.844, 66.393], ["M6", 13.844, 71.793], ["M6", 13.844, 77.193], ["M6", 13.844, 82.593], ["M6", 13.844, 87.993], ["M6", 13.844, 93.393],
  ["M6", 24.644, 1.593], ["M6", 24.644, 6.993], ["M6", 24.644, 12.393], ["M6", 24.644, 17.793], ["M6", 24.644, 23.193], ["M6", 24.644, 28.593], ["M6", 24.644, 33.993], ["M6", 24.644, 39.393], ["M6", 24.644, 44.793], ["M6", 24.644, 50.193], ["M6", 24.644, 55.593], ["M6", 24.644, 60.993], ["M6", 24.644, 66.393], ["M6", 24.644, 71.793], ["M6", 24.644, 77.193], ["M6", 24.644, 82.593], ["M6", 24.644, 87.993], ["M6", 24.644, 93.393],
  ["M6", 35.444, 1.593], ["M6", 35.444, 6.993], ["M6", 35.444, 12.393], ["M6", 35.444, 17.793], ["M6", 35.444, 23.193], ["M6", 35.444, 28.593], ["M6", 35.444, 33.993], ["M6", 35.444, 39.393], ["M6", 35.444, 44.793], ["M6", 35.444, 50.193], ["M6", 35.444, 55.593], ["M6", 35.444, 60.993], ["M6", 35.444, 66.393], ["M6", 35.444, 71.793], ["M6", 35.444, 77.193], ["M6", 35.444, 82.593], ["M6", 35.444, 87.993], ["M6", 35.444, 93.393],
  ["M6", 46.244, 1.593], ["M6", 46.244, 6.993], ["M6", 46.244, 12.393], ["M6", 46.244, 17.793], ["M6", 46.244, 23.193], ["M6", 46.244, 28.593], ["M6", 46.244, 33.993], ["M6", 46.244, 39.393], ["M6", 46.244, 44.793], ["M6", 46.244, 50.193], ["M6", 46.244, 55.593], ["M6", 46.244, 60.993], ["M6", 46.244, 66.393], ["M6", 46.244, 71.793], ["M6", 46.244, 77.193], ["M6", 46.244, 82.593], ["M6", 46.244, 87.993], ["M6", 46.244, 93.393],
  ["M6", 57.044, 1.593], ["M6", 57.044, 6.993], ["M6", 57.044, 12.393], ["M6", 57.044, 17.793], ["M6", 57.044, 23.193], ["M6", 57.044, 28.593], ["M6", 57.044, 33.993], ["M6", 57.044, 39.393], ["M6", 57.044, 44.793], ["M6", 57.044, 50.193], ["M6", 57.044, 55.593], ["M6", 57.044, 60.993], ["M6", 57.044, 66.393], ["M6", 57.044, 71.793], ["M6", 57.044, 77.193], ["M6", 57.044, 82.593], ["M6", 57.044, 87.993], ["M6", 57.044, 93.393],
  ["M6", 67.844, 1.593], ["M6", 67.844, 6.993], ["M6", 67.844, 12.393], ["M6", 67.844, 17.793], ["M6", 67.844, 23.193], ["M6", 67.844, 28.593], ["M6", 67.844, 33.993], ["M6", 67.844, 39.393], ["M6", 67.844, 44.793], ["M6", 67.844, 50.193], ["M6", 67.844, 55.593], ["M6", 67.844, 60.993], ["M6", 67.844, 66.393], ["M6", 67.844, 71.793], ["M6", 67.844, 77.193], ["M6", 67.844, 82.593], ["M6", 67.844, 87.993], ["M6", 67.844, 93.393],
  ["M6", 78.644, 1.593], ["M6", 78.644, 6.993], ["M6", 78.644, 12.393], ["M6", 78.644, 17.793], ["M6", 78.644, 23.193], ["M6", 78.644, 28.593], ["M6", 78.644, 33.993], ["M6", 78.644, 39.393], ["M6", 78.644, 44.793], ["M6", 78.644, 50.193], ["M6", 78.644, 55.593], ["M6", 78.644, 60.993], ["M6", 78.644, 66.393], ["M6", 78.644, 71.793], ["M6", 78.644, 77.193], ["M6", 78.644, 82.593], ["M6", 78.644, 87.993], ["M6", 78.644, 93.393],
  ["M6", 89.444, 1.593], ["M6", 89.444, 6.993], ["M6", 89.444, 12.393], ["M6", 89.444, 17.793], ["M6", 89.444, 23.193], ["M6", 89.444, 28.593], ["M6", 89.444, 33.993], ["M6", 89.444, 39.393], ["M6", 89.444, 44.793], ["M6", 89.444, 50.193], ["M6", 89.444, 55.593], ["M6", 89.444, 60.993], ["M6", 89.444, 66.393], ["M6", 89.444, 71.793], ["M6", 89.444, 77.193], ["M6", 89.444, 82.593], ["M6", 89.444, 87.993], ["M6", 89.444, 93.393],
  ["M6", 100.244, 1.593], ["M6", 100.244, 6.993], ["M6", 100.244, 12.393], ["M6", 100.244, 17.793], ["M6", 100.244, 23.193], ["M6", 100.244, 28.593], ["M6", 100.244, 33.993], ["M6", 100.244, 39.393], ["M6", 100.244, 44.793], ["M6", 100.244, 50.193], ["M6", 100.244, 55.593], ["M6", 100.244, 60.993], ["M6", 100.244, 66.393], ["M6", 100.244, 71.793], ["M6", 100.244, 77.193], ["M6", 100.244, 82.593], ["M6", 100.244, 87.993], ["M6", 100.244, 93.393],
  ["M6", 111.044, 1.593], ["M6", 111.044, 6.993], ["M6", 111.044, 12.393], ["M6", 111.044, 17.793], ["M6", 111.044, 23.193], ["M6", 111.044, 28.593], ["M6", 111.044, 33.993], ["M6", 111.044, 39.393], ["M6", 111.044, 44.793], ["M6", 111.044, 50.193], ["M6", 111.044, 55.593], ["M6", 111.044, 60.993], ["M6", 111.044, 66.393], ["M6", 111.044, 71.793], ["M6", 111.044, 77.193], ["M6", 111.044, 82.593], ["M6", 111.044, 87.993], ["M6", 111.044, 93.393],
  ["M6", 121.844, 1.593], ["M6", 121.844, 6.993], ["M6", 121.844, 12.393], ["M6", 121.844, 17.793], ["M6", 121.844, 23.193], ["M6", 121.844, 28.593], ["M6", 121.844, 33.993], ["M6", 121.844, 39.393], ["M6", 121.844, 44.793], ["M6", 121.844, 50.193], ["M6", 121.844, 55.593], ["M6", 121.844, 60.993], ["M6", 121.844, 66.393], ["M6", 121.844, 71.793], ["M6", 121.844, 77.193], ["M6", 121.844, 82.593], ["M6", 121.844, 87.993], ["M6", 121.844, 93.393],
  ["M6", 132.644, 1.593], ["M6", 132.644, 6.993], ["M6", 132.644, 12.393], ["M6", 132.644, 17.793], ["M6", 132.644, 23.193], ["M6", 132.644, 28.593], ["M6", 132.644, 33.993], ["M6", 132.644, 39.393], ["M6", 132.644, 44.793], ["M6", 132.644, 50.193], ["M6", 132.644, 55.593], ["M6", 132.644, 60.993], ["M6", 132.644, 66.393], ["M6", 132.644, 71.793], ["M6", 132.644, 77.193], ["M6", 132.644, 82.593], ["M6", 132.644, 87.993], ["M6", 132.644, 93.393],
]
sources.VSS = [
  ["M6", 2.0, 1.977], ["M6", 2.0, 7.377], ["M6", 2.0, 12.777], ["M6", 2.0, 18.177], ["M6", 2.0, 23.577], ["M6", 2.0, 28.977], ["M6", 2.0, 34.377], ["M6", 2.0, 39.777], ["M6", 2.0, 45.177], ["M6", 2.0, 50.577], ["M6", 2.0, 55.977], ["M6", 2.0, 61.377], ["M6", 2.0, 66.777], ["M6", 2.0, 72.177], ["M6", 2.0, 77.577], ["M6", 2.0, 82.977], ["M6", 2.0, 88.377], ["M6", 2.0, 93.777],
  ["M6", 12.8, 1.977], ["M6", 12.8, 7.377], ["M6", 12.8, 12.777], ["M6", 12.8, 18.177], ["M6", 12.8, 23.577], ["M6", 12.8, 28.977], ["M6", 12.8, 34.377], ["M6", 12.8, 39.777], ["M6", 12.8, 45.177], ["M6", 12.8, 50.577], ["M6", 12.8, 55.977], ["M6", 12.8, 61.377], ["M6", 12.8, 66.777], ["M6", 12.8, 72.177], ["M6", 12.8, 77.577], ["M6", 12.8, 82.977], ["M6", 12.8, 88.377], ["M6", 12.8, 93.777],
  ["M6", 23.6, 1.977], ["M6", 23.6, 7.377], ["M6", 23.6, 12.777], ["M6", 23.6, 18.177], ["M6", 23.6, 23.577], ["M6", 23.6, 28.977], ["M6", 23.6, 34.377], ["M6", 23.6, 39.777], ["M6", 23.6, 45.177], ["M6", 23.6, 50.577], ["M6", 23.6, 55.977], ["M6", 23.6, 61.377], ["M6", 23.6, 66.777], ["M6", 23.6, 72.177], ["M6", 23.6, 77.577], ["M6", 23.6, 82.977], ["M6", 23.6, 88.377], ["M6", 23.6, 93.777],
  ["M6", 34.4, 1.977], ["M6", 34.4, 7.377], ["M6", 34.4, 12.777], ["M6", 34.4, 18.177], ["M6", 34.4, 23.577], ["M6", 34.4, 28.977], ["M6", 34.4, 34.377], ["M6", 34.4, 39.777], ["M6", 34.4, 45.177], ["M6", 34.4, 50.577], ["M6", 34.4, 55.977], ["M6", 34.4, 61.377], ["M6", 34.4, 66.777], ["M6", 34.4, 72.177], ["M6", 34.4, 77.577], ["M6", 34.4, 82.977], ["M6", 34.4, 88.377], ["M6", 34.4, 93.777],
  ["M6", 45.2, 1.977], ["M6", 45.2, 7.377], ["M6", 45.2, 12.777], ["M6", 45.2, 18.177], ["M6", 45.2, 23.577], ["M6", 45.2, 28.977], ["M6", 45.2, 34.377], ["M6", 45.2, 39.777], ["M6", 45.2, 45.177], ["M6", 45.2, 50.577], ["M6", 45.2, 55.977], ["M6", 45.2, 61.377], ["M6", 45.2, 66.777], ["M6", 45.2, 72.177], ["M6", 45.2, 77.577], ["M6", 45.2, 82.977], ["M6", 45.2, 88.377], ["M6", 45.2, 93.777],
  ["M6", 56.0, 1.977], ["M6", 56.0, 7.377], ["M6", 56.0, 12.777], ["M6", 56.0, 18.177], ["M6", 56.0, 23.577], ["M6", 56.0, 28.977], ["M6", 56.0, 34.377], ["M6", 56.0, 39.777], ["M6", 56.0, 45.177], ["M6", 56.0, 50.577], ["M6", 56.0, 55.977], ["M6", 56.0, 61.377], ["M6", 56.0, 66.777], ["M6", 56.0, 72.177], ["M6", 56.0, 77.577], ["M6", 56.0, 82.977], ["M6", 56.0, 88.377], ["M6", 56.0, 93.777],
  ["M6", 66.8, 1.977], ["M6", 66.8, 7.377], ["M6", 66.8, 12.777], ["M6", 66.8, 18.177], ["M6", 66.8, 23.577], ["M6", 66.8, 28.977], ["M6", 66.8, 34.377], ["M6", 66.8, 39.777], ["M6", 66.8, 45.177], ["M6", 66.8, 50.577], ["M6", 66.8, 55.977], ["M6", 66.8, 61.377], ["M6", 66.8, 66.777], ["M6", 66.8, 72.177], ["M6", 66.8, 77.577], ["M6", 66.8, 82.977], ["M6", 66.8, 88.377], ["M6", 66.8, 93.777],
  ["M6", 77.6, 1.977], ["M6", 77.6, 7.377], ["M6", 77.6, 12.777], ["M6", 77.6, 18.177], ["M6", 77.6, 23.577], ["M6", 77.6, 28.977], ["M6", 77.6, 34.377], ["M6", 77.6, 39.777], ["M6", 77.6, 45.177], ["M6", 77.6, 50.577], ["M6", 77.6, 55.977], ["M6", 77.6, 61.377], ["M6", 77.6, 66.777], ["M6", 77.6, 72.177], ["M6", 77.6, 77.577], ["M6", 77.6, 82.977], ["M6", 77.6, 88.377], ["M6", 77.6, 93.777],
  ["M6", 88.4, 1.977], ["M6", 88.4, 7.377], ["M6", 88.4, 12.777], ["M6", 88.4, 18.177], ["M6", 88.4, 23.577], ["M6", 88.4, 28.977], ["M6", 88.4, 34.377], ["M6", 88.4, 39.777], ["M6", 88.4, 45.177], ["M6", 88.4, 50.577], ["M6", 88.4, 55.977], ["M6", 88.4, 61.377], ["M6", 88.4, 66.777], ["M6", 88.4, 72.177], ["M6", 88.4, 77.577], ["M6", 88.4, 82.977], ["M6", 88.4, 88.377], ["M6", 88.4, 93.777],
  ["M6", 99.2, 1.977], ["M6", 99.2, 7.377], ["M6", 99.2, 12.777], ["M6", 99.2, 18.177], ["M6", 99.2, 23.577], ["M6", 99.2, 28.977], ["M6", 99.2, 34.377], ["M6", 99.2, 39.777], ["M6", 99.2, 45.177], ["M6", 99.2, 50.577], ["M6", 99.2, 55.977], ["M6", 99.2, 61.377], ["M6", 99.2, 66.777], ["M6", 99.2, 72.177], ["M6", 99.2, 77.577], ["M6", 99.2, 82.977], ["M6", 99.2, 88.377], ["M6", 99.2, 93.777],
  ["M6", 110.0, 1.977], ["M6", 110.0, 7.377], ["M6", 110.0, 12.777], ["M6", 110.0, 18.177], ["M6", 110.0, 23.577], ["M6", 110.0, 28.977], ["M6", 110.0, 34.377], ["M6", 110.0, 39.777], ["M6", 110.0, 45.177], ["M6", 110.0, 50.577], ["M6", 110.0, 55.977], ["M6", 110.0, 61.377], ["M6", 110.0, 66.777], ["M6", 110.0, 72.177], ["M6", 110.0, 77.577], ["M6", 110.0, 82.977], ["M6", 110.0, 88.377], ["M6", 110.0, 93.777],
  ["M6", 120.8, 1.977], ["M6", 120.8, 7.377], ["M6", 120.8, 12.777], ["M6", 120.8, 18.177], ["M6", 120.8, 23.577], ["M6", 120.8, 28.977], ["M6", 120.8, 34.377], ["M6", 120.8, 39.777], ["M6", 120.8, 45.177], ["M6", 120.8, 50.577], ["M6", 120.8, 55.977], ["M6", 120.8, 61.377], ["M6", 120.8, 66.777], ["M6", 120.8, 72.177], ["M6", 120.8, 77.577], ["M6", 120.8, 82.977], ["M6", 120.8, 88.377], ["M6", 120.8, 93.777],
  ["M6", 131.6, 1.977], ["M6", 131.6, 7.377], ["M6", 131.6, 12.777], ["M6", 131.6, 18.177], ["M6", 131.6, 23.577], ["M6", 131.6, 28.977], ["M6", 131.6, 34.377], ["M6", 131.6, 39.777], ["M6", 131.6, 45.177], ["M6", 131.6, 50.577], ["M6", 131.6, 55.977], ["M6", 131.6, 61.377], ["M6", 131.6, 66.777], ["M6", 131.6, 72.177], ["M6", 131.6, 77.577], ["M6", 131.6, 82.977], ["M6", 131.6, 88.377], ["M6", 131.6, 93.777],
]
