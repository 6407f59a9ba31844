# Tile partition (four identical copies). Statement of work, sections 4 and 6.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the 18,000-cell estimate of the specification, corrected at first synthesis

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
figure = "die_area_um2"             # outline at 52% starting utilization of the frozen RTL (137.05 x 97.74 um)
max = 13400
