include = ["signoff/dmac_top_lp.limits.toml", "signoff/dmac_top.sources.toml"]
design = "signoff/designs/dmac_top_lp.json"

# Release 3.0: release 2.2's function with its power recovered, laid out
# anew at 909 ps with spare cells in its base layers, with release 3.0's tiles.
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
# The SRAMs' views are the kit's without their placeholder power tables
# (make sram-views), so each counts at the specification's power alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/sram_views/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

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

# Release 3.0's tile, with the report of its own sign-off run
[[macro]]
name = "dmac_tile"
lef = "build/dmac_tile/abstract/dmac_tile.lef"
gds = "build/dmac_tile/final/final.gds"
lib = { slow = "build/dmac_tile/abstract/dmac_tile_slow.lib", typical = "build/dmac_tile/abstract/dmac_tile_typical.lib", fast = "build/dmac_tile/abstract/dmac_tile_fast.lib" }
report = "build/signoff/dmac_tile_lp/report.json"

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
workload = "+test=workload +cases=build/cases"
# BUMPS
# Each rail has its bumps on a square array of 43.2 um on its own M9 straps,
# and the two arrays are offset by half a pitch both ways: 51 VDD bumps from
# (5.08, 43.2) um and 54 VSS bumps from (23.08, 21.6) um, none in the notch.
# A bump feeds its strap over its 8 um pad, given as three points 4 um
# apart. The points are in signoff/dmac_top.sources.toml, written by
# scripts/power_sources.py from the final DEF (make power-sources).
