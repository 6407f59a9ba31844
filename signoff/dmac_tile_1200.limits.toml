# Tile partition of the 1.2 GHz grade: release 1.1's function, laid out anew at a faster core clock.
# Everything else is the tile's limits at 1.1 GHz.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the 18,000-cell estimate of the specification, as at 1.1 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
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
macro_mw.fakeregfile_64x64 = 1.64  # 1.5 mW at 1.1 GHz, scaled by 1,200 / 1,100
macro_mw.fakeram_256x64 = 3.27     # 3.0 mW at 1.1 GHz, scaled by 1,200 / 1,100

[[goal]]
figure = "die_area_um2"             # the released tile's outline (137.05 x 97.74 um), so the grade drops into the same top
max = 13400
