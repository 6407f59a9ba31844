include = "signoff/dmac_top.limits.toml"
design = "signoff/designs/dmac_top.json"

[files]
synth = "build/dmac_top/synth/netlist.v"
def = "build/dmac_top/final/final.def"
gds = "build/dmac_top/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmac_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmac_top/shift.sdc"]

# PORT BUDGETS
# In shift mode the stream ports keep their functional budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# In functional mode nothing samples the chain outputs. They keep a tenth of
# the period, so that every output stays timed without an exception.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock, reset and test pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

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

[[macro]]
name = "dmac_tile"
lef = "build/dmac_tile/abstract/dmac_tile.lef"
gds = "build/dmac_tile/final/final.gds"
lib = { slow = "build/dmac_tile/abstract/dmac_tile_slow.lib", typical = "build/dmac_tile/abstract/dmac_tile_typical.lib", fast = "build/dmac_tile/abstract/dmac_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "isp_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by two flip-flops in every clock domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.write_gray*", "u_stream_in.read_gray*"]
reason = "Gray-coded pointers of the input FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.request*", "u_stream_in.acknowledge*", "u_clear.ready*"]
reason = "levels of the stream reset handshake and of core ready, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.fifo_word*"]
reason = "input FIFO words, read only after the write pointer that covers them has passed its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# POWER
# Each dmac_tile counts with the power_mw of its own sign-off run, which already
# holds its 24 mW of SRAMs (the tile's macro_mw) and its cell power, so the
# table below has no dmac_tile entry.
[power]
workload = "test=workload"
# BUMPS
# Each rail has a bump every 43.2 um, on every second M9 strap of its net
# (two strap pitches) and every 43.2 um along it. VDD bumps sit on the VDD
# straps from x = 5.08 um at y = 21.6 um, VSS bumps on the VSS straps from
# x = 29.88 um at y = 43.2 um, so the two rails interleave and a bump of one
# rail is 32.9 um from the nearest of the other. A bump feeds its strap over
# the 16 um of its pad, given as five points 4 um apart. None stands in the
# notch.
sources.VDD = [
  ["M9", 5.08, 13.6], ["M9", 5.08, 17.6], ["M9", 5.08, 21.6], ["M9", 5.08, 25.6], ["M9", 5.08, 29.6],
  ["M9", 5.08, 56.8], ["M9", 5.08, 60.8], ["M9", 5.08, 64.8], ["M9", 5.08, 68.8], ["M9", 5.08, 72.8],
  ["M9", 5.08, 100.0], ["M9", 5.08, 104.0], ["M9", 5.08, 108.0], ["M9", 5.08, 112.0], ["M9", 5.08, 116.0],
  ["M9", 5.08, 143.2], ["M9", 5.08, 147.2], ["M9", 5.08, 151.2], ["M9", 5.08, 155.2], ["M9", 5.08, 159.2],
  ["M9", 5.08, 186.4], ["M9", 5.08, 190.4], ["M9", 5.08, 194.4], ["M9", 5.08, 198.4], ["M9", 5.08, 202.4],
  ["M9", 5.08, 229.6], ["M9", 5.08, 233.6], ["M9", 5.08, 237.6], ["M9", 5.08, 241.6], ["M9", 5.08, 245.6],
  ["M9", 5.08, 272.8], ["M9", 5.08, 276.8], ["M9", 5.08, 280.8], ["M9", 5.08, 284.8], ["M9", 5.08, 288.8],
  ["M9", 48.28, 13.6], ["M9", 48.28, 17.6], ["M9", 48.28, 21.6], ["M9", 48.28, 25.6], ["M9", 48.28, 29.6],
  ["M9", 48.28, 56.8], ["M9", 48.28, 60.8], ["M9", 48.28, 64.8], ["M9", 48.28, 68.8], ["M9", 48.28, 72.8],
  ["M9", 48.28, 100.0], ["M9", 48.28, 104.0], ["M9", 48.28, 108.0], ["M9", 48.28, 112.0], ["M9", 48.28, 116.0],
  ["M9", 48.28, 143.2], ["M9", 48.28, 147.2], ["M9", 48.28, 151.2], ["M9", 48.28, 155.2], ["M9", 48.28, 159.2],
  ["M9", 48.28, 186.4], ["M9", 48.28, 190.4], ["M9", 48.28, 194.4], ["M9", 48.28, 198.4], ["M9", 48.28, 202.4],
  ["M9", 48.28, 229.6], ["M9", 48.28, 233.6], ["M9", 48.28, 237.6], ["M9", 48.28, 241.6], ["M9", 48.28, 245.6],
  ["M9", 48.28, 272.8], ["M9", 48.28, 276.8], ["M9", 48.28, 280.8], ["M9", 48.28, 284.8], ["M9", 48.28, 288.8],
  ["M9", 91.48, 13.6], ["M9", 91.48, 17.6], ["M9", 91.48, 21.6], ["M9", 91.48, 25.6], ["M9", 91.48, 29.6],
  ["M9", 91.48, 56.8], ["M9", 91.48, 60.8], ["M9", 91.48, 64.8], ["M9", 91.48, 68.8], ["M9", 91.48, 72.8],
  ["M9", 91.48, 100.0], ["M9", 91.48, 104.0], ["M9", 91.48, 108.0], ["M9", 91.48, 112.0], ["M9", 91.48, 116.0],
  ["M9", 91.48, 143.2], ["M9", 91.48, 147.2], ["M9", 91.48, 151.2], ["M9", 91.48, 155.2], ["M9", 91.48, 159.2],
  ["M9", 91.48, 186.4], ["M9", 91.48, 190.4], ["M9", 91.48, 194.4], ["M9", 91.48, 198.4], ["M9", 91.48, 202.4],
  ["M9", 91.48, 229.6], ["M9", 91.48, 233.6], ["M9", 91.48, 237.6], ["M9", 91.48, 241.6], ["M9", 91.48, 245.6],
  ["M9", 91.48, 272.8], ["M9", 91.48, 276.8], ["M9", 91.48, 280.8], ["M9", 91.48, 284.8], ["M9", 91.48, 288.8],
  ["M9", 134.68, 13.6], ["M9", 134.68, 17.6], ["M9", 134.68, 21.6], ["M9", 134.68, 25.6], ["M9", 134.68, 29.6],
  ["M9", 134.68, 56.8], ["M9", 134.68, 60.8], ["M9", 134.68, 64.8], ["M9", 134.68, 68.8], ["M9", 134.68, 72.8],
  ["M9", 134.68, 100.0], ["M9", 134.68, 104.0], ["M9", 134.68, 108.0], ["M9", 134.68, 112.0], ["M9", 134.68, 116.0],
  ["M9", 134.68, 143.2], ["M9", 134.68, 147.2], ["M9", 134.68, 151.2], ["M9", 134.68, 155.2], ["M9", 134.68, 159.2],
  ["M9", 134.68, 186.4], ["M9", 134.68, 190.4], ["M9", 134.68, 194.4], ["M9", 134.68, 198.4], ["M9", 134.68, 202.4],
  ["M9", 134.68, 229.6], ["M9", 134.68, 233.6], ["M9", 134.68, 237.6], ["M9", 134.68, 241.6], ["M9", 134.68, 245.6],
  ["M9", 134.68, 272.8], ["M9", 134.68, 276.8], ["M9", 134.68, 280.8], ["M9", 134.68, 284.8], ["M9", 134.68, 288.8],
  ["M9", 177.88, 13.6], ["M9", 177.88, 17.6], ["M9", 177.88, 21.6], ["M9", 177.88, 25.6], ["M9", 177.88, 29.6],
  ["M9", 177.88, 56.8], ["M9", 177.88, 60.8], ["M9", 177.88, 64.8], ["M9", 177.88, 68.8], ["M9", 177.88, 72.8],
  ["M9", 177.88, 100.0], ["M9", 177.88, 104.0], ["M9", 177.88, 108.0], ["M9", 177.88, 112.0], ["M9", 177.88, 116.0],
  ["M9", 177.88, 143.2], ["M9", 177.88, 147.2], ["M9", 177.88, 151.2], ["M9", 177.88, 155.2], ["M9", 177.88, 159.2],
  ["M9", 177.88, 186.4], ["M9", 177.88, 190.4], ["M9", 177.88, 194.4], ["M9", 177.88, 198.4], ["M9", 177.88, 202.4],
  ["M9", 177.88, 229.6], ["M9", 177.88, 233.6], ["M9", 177.88, 237.6], ["M9", 177.88, 241.6], ["M9", 177.88, 245.6],
  ["M9", 177.88, 272.8], ["M9", 177.88, 276.8], ["M9", 177.88, 280.8], ["M9", 177.88, 284.8], ["M9", 177.88, 288.8],
  ["M9", 221.08, 13.6], ["M9", 221.08, 17.6], ["M9", 221.08, 21.6], ["M9", 221.08, 25.6], ["M9", 221.08, 29.6],
  ["M9", 221.08, 56.8], ["M9", 221.08, 60.8], ["M9", 221.08, 64.8], ["M9", 221.08, 68.8], ["M9", 221.08, 72.8],
  ["M9", 221.08, 100.0], ["M9", 221.08, 104.0], ["M9", 221.08, 108.0], ["M9", 221.08, 112.0], ["M9", 221.08, 116.0],
  ["M9", 221.08, 143.2], ["M9", 221.08, 147.2], ["M9", 221.08, 151.2], ["M9", 221.08, 155.2], ["M9", 221.08, 159.2],
  ["M9", 221.08, 186.4], ["M9", 221.08, 190.4], ["M9", 221.08, 194.4], ["M9", 221.08, 198.4], ["M9", 221.08, 202.4],
  ["M9", 221.08, 229.6], ["M9", 221.08, 233.6], ["M9", 221.08, 237.6], ["M9", 221.08, 241.6], ["M9", 221.08, 245.6],
  ["M9", 221.08, 272.8], ["M9", 221.08, 276.8], ["M9", 221.08, 280.8], ["M9", 221.08, 284.8], ["M9", 221.08, 288.8],
  ["M9", 264.28, 13.6], ["M9", 264.28, 17.6], ["M9", 264.28, 21.6], ["M9", 264.28, 25.6], ["M9", 264.28, 29.6],
  ["M9", 264.28, 56.8], ["M9", 264.28, 60.8], ["M9", 264.28, 64.8], ["M9", 264.28, 68.8], ["M9", 264.28, 72.8],
  ["M9", 264.28, 100.0], ["M9", 264.28, 104.0], ["M9", 264.28, 108.0], ["M9", 264.28, 112.0], ["M9", 264.28, 116.0],
  ["M9", 307.48, 13.6], ["M9", 307.48, 17.6], ["M9", 307.48, 21.6], ["M9", 307.48, 25.6], ["M9", 307.48, 29.6],
  ["M9", 307.48, 56.8], ["M9", 307.48, 60.8], ["M9", 307.48, 64.8], ["M9", 307.48, 68.8], ["M9", 307.48, 72.8],
  ["M9", 307.48, 100.0], ["M9", 307.48, 104.0], ["M9", 307.48, 108.0], ["M9", 307.48, 112.0], ["M9", 307.48, 116.0],
  ["M9", 350.68, 13.6], ["M9", 350.68, 17.6], ["M9", 350.68, 21.6], ["M9", 350.68, 25.6], ["M9", 350.68, 29.6],
  ["M9", 350.68, 56.8], ["M9", 350.68, 60.8], ["M9", 350.68, 64.8], ["M9", 350.68, 68.8], ["M9", 350.68, 72.8],
  ["M9", 350.68, 100.0], ["M9", 350.68, 104.0], ["M9", 350.68, 108.0], ["M9", 350.68, 112.0], ["M9", 350.68, 116.0],
  ["M9", 393.88, 13.6], ["M9", 393.88, 17.6], ["M9", 393.88, 21.6], ["M9", 393.88, 25.6], ["M9", 393.88, 29.6],
  ["M9", 393.88, 56.8], ["M9", 393.88, 60.8], ["M9", 393.88, 64.8], ["M9", 393.88, 68.8], ["M9", 393.88, 72.8],
  ["M9", 393.88, 100.0], ["M9", 393.88, 104.0], ["M9", 393.88, 108.0], ["M9", 393.88, 112.0], ["M9", 393.88, 116.0],
]
sources.VSS = [
  ["M9", 29.88, 35.2], ["M9", 29.88, 39.2], ["M9", 29.88, 43.2], ["M9", 29.88, 47.2], ["M9", 29.88, 51.2],
  ["M9", 29.88, 78.4], ["M9", 29.88, 82.4], ["M9", 29.88, 86.4], ["M9", 29.88, 90.4], ["M9", 29.88, 94.4],
  ["M9", 29.88, 121.6], ["M9", 29.88, 125.6], ["M9", 29.88, 129.6], ["M9", 29.88, 133.6], ["M9", 29.88, 137.6],
  ["M9", 29.88, 164.8], ["M9", 29.88, 168.8], ["M9", 29.88, 172.8], ["M9", 29.88, 176.8], ["M9", 29.88, 180.8],
  ["M9", 29.88, 208.0], ["M9", 29.88, 212.0], ["M9", 29.88, 216.0], ["M9", 29.88, 220.0], ["M9", 29.88, 224.0],
  ["M9", 29.88, 251.2], ["M9", 29.88, 255.2], ["M9", 29.88, 259.2], ["M9", 29.88, 263.2], ["M9", 29.88, 267.2],
  ["M9", 73.08, 35.2], ["M9", 73.08, 39.2], ["M9", 73.08, 43.2], ["M9", 73.08, 47.2], ["M9", 73.08, 51.2],
  ["M9", 73.08, 78.4], ["M9", 73.08, 82.4], ["M9", 73.08, 86.4], ["M9", 73.08, 90.4], ["M9", 73.08, 94.4],
  ["M9", 73.08, 121.6], ["M9", 73.08, 125.6], ["M9", 73.08, 129.6], ["M9", 73.08, 133.6], ["M9", 73.08, 137.6],
  ["M9", 73.08, 164.8], ["M9", 73.08, 168.8], ["M9", 73.08, 172.8], ["M9", 73.08, 176.8], ["M9", 73.08, 180.8],
  ["M9", 73.08, 208.0], ["M9", 73.08, 212.0], ["M9", 73.08, 216.0], ["M9", 73.08, 220.0], ["M9", 73.08, 224.0],
  ["M9", 73.08, 251.2], ["M9", 73.08, 255.2], ["M9", 73.08, 259.2], ["M9", 73.08, 263.2], ["M9", 73.08, 267.2],
  ["M9", 116.28, 35.2], ["M9", 116.28, 39.2], ["M9", 116.28, 43.2], ["M9", 116.28, 47.2], ["M9", 116.28, 51.2],
  ["M9", 116.28, 78.4], ["M9", 116.28, 82.4], ["M9", 116.28, 86.4], ["M9", 116.28, 90.4], ["M9", 116.28, 94.4],
  ["M9", 116.28, 121.6], ["M9", 116.28, 125.6], ["M9", 116.28, 129.6], ["M9", 116.28, 133.6], ["M9", 116.28, 137.6],
  ["M9", 116.28, 164.8], ["M9", 116.28, 168.8], ["M9", 116.28, 172.8], ["M9", 116.28, 176.8], ["M9", 116.28, 180.8],
  ["M9", 116.28, 208.0], ["M9", 116.28, 212.0], ["M9", 116.28, 216.0], ["M9", 116.28, 220.0], ["M9", 116.28, 224.0],
  ["M9", 116.28, 251.2], ["M9", 116.28, 255.2], ["M9", 116.28, 259.2], ["M9", 116.28, 263.2], ["M9", 116.28, 267.2],
  ["M9", 159.48, 35.2], ["M9", 159.48, 39.2], ["M9", 159.48, 43.2], ["M9", 159.48, 47.2], ["M9", 159.48, 51.2],
  ["M9", 159.48, 78.4], ["M9", 159.48, 82.4], ["M9", 159.48, 86.4], ["M9", 159.48, 90.4], ["M9", 159.48, 94.4],
  ["M9", 159.48, 121.6], ["M9", 159.48, 125.6], ["M9", 159.48, 129.6], ["M9", 159.48, 133.6], ["M9", 159.48, 137.6],
  ["M9", 159.48, 164.8], ["M9", 159.48, 168.8], ["M9", 159.48, 172.8], ["M9", 159.48, 176.8], ["M9", 159.48, 180.8],
  ["M9", 159.48, 208.0], ["M9", 159.48, 212.0], ["M9", 159.48, 216.0], ["M9", 159.48, 220.0], ["M9", 159.48, 224.0],
  ["M9", 159.48, 251.2], ["M9", 159.48, 255.2], ["M9", 159.48, 259.2], ["M9", 159.48, 263.2], ["M9", 159.48, 267.2],
  ["M9", 202.68, 35.2], ["M9", 202.68, 39.2], ["M9", 202.68, 43.2], ["M9", 202.68, 47.2], ["M9", 202.68, 51.2],
  ["M9", 202.68, 78.4], ["M9", 202.68, 82.4], ["M9", 202.68, 86.4], ["M9", 202.68, 90.4], ["M9", 202.68, 94.4],
  ["M9", 202.68, 121.6], ["M9", 202.68, 125.6], ["M9", 202.68, 129.6], ["M9", 202.68, 133.6], ["M9", 202.68, 137.6],
  ["M9", 202.68, 164.8], ["M9", 202.68, 168.8], ["M9", 202.68, 172.8], ["M9", 202.68, 176.8], ["M9", 202.68, 180.8],
  ["M9", 202.68, 208.0], ["M9", 202.68, 212.0], ["M9", 202.68, 216.0], ["M9", 202.68, 220.0], ["M9", 202.68, 224.0],
  ["M9", 202.68, 251.2], ["M9", 202.68, 255.2], ["M9", 202.68, 259.2], ["M9", 202.68, 263.2], ["M9", 202.68, 267.2],
  ["M9", 245.88, 35.2], ["M9", 245.88, 39.2], ["M9", 245.88, 43.2], ["M9", 245.88, 47.2], ["M9", 245.88, 51.2],
  ["M9", 245.88, 78.4], ["M9", 245.88, 82.4], ["M9", 245.88, 86.4], ["M9", 245.88, 90.4], ["M9", 245.88, 94.4],
  ["M9", 245.88, 121.6], ["M9", 245.88, 125.6], ["M9", 245.88, 129.6], ["M9", 245.88, 133.6], ["M9", 245.88, 137.6],
  ["M9", 245.88, 164.8], ["M9", 245.88, 168.8], ["M9", 245.88, 172.8], ["M9", 245.88, 176.8], ["M9", 245.88, 180.8],
  ["M9", 245.88, 208.0], ["M9", 245.88, 212.0], ["M9", 245.88, 216.0], ["M9", 245.88, 220.0], ["M9", 245.88, 224.0],
  ["M9", 245.88, 251.2], ["M9", 245.88, 255.2], ["M9", 245.88, 259.2], ["M9", 245.88, 263.2], ["M9", 245.88, 267.2],
  ["M9", 289.08, 35.2], ["M9", 289.08, 39.2], ["M9", 289.08, 43.2], ["M9", 289.08, 47.2], ["M9", 289.08, 51.2],
  ["M9", 289.08, 78.4], ["M9", 289.08, 82.4], ["M9", 289.08, 86.4], ["M9", 289.08, 90.4], ["M9", 289.08, 94.4],
  ["M9", 289.08, 121.6], ["M9", 289.08, 125.6], ["M9", 289.08, 129.6], ["M9", 289.08, 133.6], ["M9", 289.08, 137.6],
  ["M9", 332.28, 35.2], ["M9", 332.28, 39.2], ["M9", 332.28, 43.2], ["M9", 332.28, 47.2], ["M9", 332.28, 51.2],
  ["M9", 332.28, 78.4], ["M9", 332.28, 82.4], ["M9", 332.28, 86.4], ["M9", 332.28, 90.4], ["M9", 332.28, 94.4],
  ["M9", 332.28, 121.6], ["M9", 332.28, 125.6], ["M9", 332.28, 129.6], ["M9", 332.28, 133.6], ["M9", 332.28, 137.6],
  ["M9", 375.48, 35.2], ["M9", 375.48, 39.2], ["M9", 375.48, 43.2], ["M9", 375.48, 47.2], ["M9", 375.48, 51.2],
  ["M9", 375.48, 78.4], ["M9", 375.48, 82.4], ["M9", 375.48, 86.4], ["M9", 375.48, 90.4], ["M9", 375.48, 94.4],
  ["M9", 375.48, 121.6], ["M9", 375.48, 125.6], ["M9", 375.48, 129.6], ["M9", 375.48, 133.6], ["M9", 375.48, 137.6],
  ["M9", 418.68, 35.2], ["M9", 418.68, 39.2], ["M9", 418.68, 43.2], ["M9", 418.68, 47.2], ["M9", 418.68, 51.2],
  ["M9", 418.68, 78.4], ["M9", 418.68, 82.4], ["M9", 418.68, 86.4], ["M9", 418.68, 90.4], ["M9", 418.68, 94.4],
  ["M9", 418.68, 121.6], ["M9", 418.68, 125.6], ["M9", 418.68, 129.6], ["M9", 418.68, 133.6], ["M9", 418.68, 137.6],
]
