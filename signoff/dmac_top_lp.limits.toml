# Top level of release 3.0: release 2.2's function at 1.1 GHz with its logic power cut by 15%,
# with four tiles of that release as hardened blocks. Everything else is the top's limits at 1.1 GHz.
kind = "block"
kit = "asap7"
cells = 24000                      # twice the 12,000-cell estimate of the top's own logic

[timing]
max_delay_ns = 0.909               # bound on a crossing or asynchronous input: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # core 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "isp_clk"
modes = ["func"]
period_ns = 1.818                  # ISP stream 550 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "isp_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[timing.port]]
name = "s_axis_*"                  # input stream, the ISP is adjacent
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"                  # output stream, the fabric bridge is across the die
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"                    # scan ports during shift, tester at 100 MHz
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail; the tile holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_deltas_per_kcycle"  # FIGURE deltas_per_kcycle of the workload run
min = 1500                          # 1.5 deltas a cycle sustained, positions spread evenly

[[goal]]
figure = "die_area_um2"             # the released L outline (437.51 x 291.60 um box)
max = 127600

[[goal]]
figure = "power_mw"                 # workload at TT with four tiles: R14 read 163.65 mW
max = 156.1                         # four tiles at 32.6 mW, 19.05 mW of own SRAMs, own logic at most 85% of R14's 7.9 mW
