# Tile partition of release 3.0: release 2.2's function at 1.1 GHz with its logic power cut by 15%.
# Everything else is the tile's limits at 1.1 GHz.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the 18,000-cell estimate of the specification, as at release 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0                  # tile share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "die_area_um2"             # the released tile's outline (137.05 x 97.74 um), so the tile drops into the same top
max = 13400

[[goal]]
figure = "power_mw"                 # workload at TT: R14 read 34.19 mW, 24.10 of SRAMs and 10.09 of logic
max = 32.6                          # SRAMs as stated, logic at most 85% of R14's
