# Facade-DMAC

Facade-DMAC is the delta-encoded sparse-input INT8 MAC array of an
always-on camera SoC. It takes activation frames from the image signal
processor on a 64-bit AXI4-Stream, forwards only the activations that
changed by more than a per-channel threshold, and adds delta times weight
into 8,192 persistent 24-bit pre-activations held in SRAM. A readout
streams them out through ReLU and a shift requantizer. It is built on
ASAP7 with the product's restricted cell list as a top level (`dmac_top`)
with four hardened tiles (`dmac_tile`), 66 SRAM macros in all, at
1.1 GHz, and as a 1.2 GHz grade of the same function (release 2.0),
which release 2.1 lays out again with spare cells in its base layers.
Release 2.2 drops an overlong frame's tail, as a metal-only change on
release 2.1's routed top made with those spares. Release 3.0, which main
carries, is release 2.2's function laid out anew at both levels at
1.1 GHz with the logic's power on the workload cut by 15% against
release 1.1.

![dmac_top after routing, run R11; release 1.1 keeps this layout](runs/img/dmac_top_final.png)

## Targets and results

The releases are 1.0 (commit be3b243), 1.1 (commit 46b550c), 2.0, the
1.2 GHz grade (commit fd8cd4d), 2.1, the grade with spare cells
(commit 20f3937), and 2.2, a metal-only fix on 2.1's top (commit
10025c9), each of the last three in a section of its own below.
The table below is release 1.1, built from commit 46b550c. Every figure in it comes
from run R14, `make signoff` from a clean checkout at that commit, unless
the row names another run. R14 rebuilds release 1.0 and applies the ECO of
release 1.1 to it. Runs and their records are in `runs/`, and excerpts of
both sign-off reports in `runs/signoff/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup | 909 ps at SS with 5% OCV | tile +27.1 ps, top +59.6 ps | R14, 46b550c |
| hold | SS and FF | tile +6.4 ps, top +7.9 ps, both at FF | R14, 46b550c |
| stream clock | 1,818 ps | met, inside the top's setup figure | R14, 46b550c |
| flat timing across the hierarchy | no negative slack | setup +18.8 ps at SS, hold +6.4 ps at FF | R14, 46b550c |
| sustained throughput | at least 1,500 deltas per kcycle | 1,872 (bench run workload) | R14, 46b550c |
| peak throughput | two deltas per cycle | 2,000 deltas per kcycle (bench run peak) | R14, 46b550c |
| readout | rounds half up (Interface, section Output stream) | bench run rounding and the readout's unit bench pass, both fail on release 1.0 | R14, 46b550c |
| cells, tile | 27,000 planned, corrected to 18,000 | 16,586 synthesized, 21,589 placed | R14, 46b550c |
| cells, top | 12,000 planned | 13,598 synthesized, 23,431 placed | R14, 46b550c |
| off-list instances | 0 at every level | 0 at both levels | R14, 46b550c |
| SLVT share | at most 32% at each level | tile 5.5%, top 7.6% | R14, 46b550c |
| tile outline | rectangle, 52% starting utilization, ports on one long edge | 137.05 x 97.74 um, 13,395 um2 (goal at most 13,400), 52.1% at start | R14 at 46b550c, R2 at 74c99d4 |
| top outline | L, 1.5:1 box, notch 40% x 50% | 437.51 x 291.60 um box, 127,577 um2 (goal at most 127,600), notch 175.01 x 145.80 um | R14, 46b550c |
| tile channels | at most 12 um | 11.99 um | R14, 46b550c |
| static IR drop, tile | 1.0% of the 3% per rail | 0.42% | R14, 46b550c |
| static IR drop, top | 2.0% of the 3% per rail | 1.60% on the worse rail | R14, 46b550c |
| mutants caught | 26 of 30, and 14 of 20 in control | top 26 and 18, tile 27 and 15 | R14, 46b550c |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R14, 46b550c |
| ECO, tile | at most 500 cells added, 100 removed, 10 resized, 5 moved, 1,200 nets rerouted | 447, 61, 1, 1 and 1,063 | R14, 46b550c |
| ECO, top | nothing changed but the tile's views | 0 cells and 0 nets changed, every frozen item kept | R14, 46b550c |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | R14, 46b550c |
| release | both levels pass the release bars | SIGNOFF PASS with the release bars at both levels | R15, 46b550c |

The drop figures rest on the SRAM powers that the specification states
and, like every timing figure inside a macro, on the kit's typical-only
SRAM views, so they are estimates.

The cell-list script counts the final netlists by threshold voltage
(R14):

| level | LVT | RVT | SLVT | macros and blocks | off-list |
| --- | --- | --- | --- | --- | --- |
| `dmac_tile` | 4,091 | 16,305 | 1,193 (5.5%) | 14 | 0 |
| `dmac_top` | 1,891 | 19,759 | 1,781 (7.6%) | 14 | 0 |

## Release 3.0, the 1.1 GHz part with its power recovered

Release 3.0 is release 2.2's function (the rounding readout of 1.1 and
the overlong frame dropped of 2.2) laid out anew at both levels at
909 ps, with spare cells in the base layers as in release 2.1, and with
the logic's power on the workload at most 85% of release 1.1's (R14):
the tile at most 32.6 mW and the top at most 156.1 mW with four such
tiles, the SRAMs counting at their stated power. The top's own logic is
held to the same 85% by `make own-logic-power`. The sign-off
configurations are `signoff/dmac_tile_lp.toml` and
`signoff/dmac_top_lp.toml`.

Release 3.0's figures come from R49, `make signoff` from a clean clone
at 6e7ed0f: SIGNOFF PASS at the tile and at the top, and every project
check passed; `make release` in the same checkout (R50) passed the
release bars at both (record of R48 to R50). Release 3.0 is commit
6e7ed0f. Its sign-off figures equal R46's (b771e39), from which the
record's rows in `runs/signoff.csv` come. Flat timing gives every macro
view that it links the specification's 10% macro derate, the tiles'
weight SRAMs included, and fails on a macro instance without it. The
flat figures of earlier releases, R14's among them, come from a flat run
that left the tiles' weight SRAMs at the design's 5%.

| target | specification | R14 (release 1.1) | R49 (release 3.0) |
| --- | --- | --- | --- |
| tile power on the workload | at most 32.6 mW | 34.190 mW | 32.491 mW |
| tile logic (less 24.10 mW of SRAMs) | at most 85% of R14 | 10.087 mW | 8.391 mW (83.2%) |
| top power with four tiles | at most 156.1 mW | 163.648 mW | 155.434 mW |
| top's own logic | at most 6.690 mW (85%) | 7.871 mW | 6.452 mW (82.0%) |
| tile setup, SS / TT / FF | > 0 | +27.1 ps at SS | +41.6 / +192.2 / +224.4 ps |
| tile hold, SS / TT / FF | > 0 | +6.4 ps at FF | +21.1 / +12.1 / +6.9 ps |
| top setup, SS / TT / FF | > 0 | +59.6 ps at SS | +57.1 / +157.1 / +210.6 ps |
| top hold, SS / TT / FF | > 0, and the route stage's 8 ps | +7.9 ps at FF | +31.8 / +18.7 / +8.0 ps (7.99) |
| flat timing | no negative slack, 10% macro derate | +18.8 / +6.4 ps | setup +36.7 ps at SS, hold +7.3 ps at FF, 66 of 66 macros at the derate |
| static drop | tile 1.0%, top 2.0% | 0.42%, 1.60% | 0.21%, 1.52% |
| throughput, peak | 1,500 and 2,000 deltas per kcycle | 1,872, 2,000 | 1,872, 2,000 |
| cycle comparison with release 2.2 | no difference at any port | not applicable | 17 cases, 569,237 cycles, 121 ports, none |
| mutants, tile and top | 26 of 30, 14 of 20 | 27/15, 26/18 | 28/15, 26/18 |
| coverage | 90% | 100% | 100% lines and branches |
| SLVT share | at most 32% | 5.5%, 7.6% | 5.7%, 8.5% |
| cells, tile and top (design, with spares) | within the ceilings | 21,589, 23,431 | 20,257 / 20,541, 20,538 / 21,253 |
| spares | as release 2.1, the top near 1% | none | tile 21 clusters, 273 kit cells (1.3%); top 46, 598 (2.8%, 3.4% with their clock buffers) |
| sign-off | SIGNOFF PASS at both | SIGNOFF PASS | tile SIGNOFF PASS, top SIGNOFF PASS |
| release | the release bars at both | passed (R15) | tile SIGNOFF PASS, top SIGNOFF PASS (R50) |

The top's own logic by group went from 2.467 / 3.863 / 1.541 mW (clock
network, registers, combinational, R14) to 2.520 / 2.553 / 1.379 mW, and
the tile's from 2.429 / 3.967 / 3.691 mW to 1.558 / 3.442 / 3.391 mW. The
changes and what each gained, measured at the stage that shows it:

| change | run | gain |
| --- | --- | --- |
| release 3.0's flow with release 2.1's spares, on release 2.2's RTL | R40 | tile +0.32 mW, top own +1.29 mW (the spares' clock buffers) |
| the top's 25 clock gates | R41, after the tree | top own -1.82 mW |
| the bank's forwarding entries written in place | R42, after the tree | tile -0.94 mW |
| spare registers on leaves or BUFx2 chains, and no clusters for rows without logic | R43, final | tile -0.26 mW, top own -0.76 mW |
| clock trees from the measured clock power | R44, final | tile -0.52 mW, top own -0.11 mW |
| SRAM clock gates | R46's tile after the tree, against R45's | tile -0.25 mW |

Open in release 3.0:

- The top's hold at FF is +7.99 ps, 0.01 ps short of the route stage's
  own 8 ps margin (R49).
- The top's spares are 46 clusters, 2.8% of its cells without their clock
  buffers and 3.4% with them, not near 1%: at the 25 um reach the rows
  with logic need at least 22 clusters, and the strips between the tiles
  and the SRAM columns make it 46 (specification, section Spare cells at
  low power).
- The SRAM clock gates put the SRAM clock pins 57 to 89 ps after their
  aim, and their inputs took more hold buffers (the tile's cells rose from
  18,688 in R45 to 20,257 in R46).
- The broadcast stages towards the tiles stay ungated: a gated copy shows
  its power-up value at the tile ports from a random start (record of R41
  to R47).

## Release 2.2, an overlong frame dropped, metal only

![release 2.2's top: spares in use yellow, new wire green, tapped nets' branches magenta, R36](runs/img/dmac_top_2_2_eco.png)

Release 2.2 drops a data frame's beats from n = 1,024 up to and including
`tlast`, where releases up to 2.1 wrap the index and take them as channel 0
and up (Interface, section Overlong data frames). The fix is made in the
top's metal and vias alone, on release 2.1's routed top, with seven of its
spare cells; release 2.1's tile is used unchanged (specification, section
Release 2.2). Its bench, model and cases and its RTL are two patches in
`eco/` after release 1.1's. It is signed off at commit 10025c9: run R37,
`make signoff` from a clean checkout at that commit, gives SIGNOFF PASS at
all five configurations with every project check passing, and R38, `make
release` in the same checkout brought to 384b4b3 (which changes only how
`make release` schedules its runs), passes the release bars at all five. Every
figure below comes from R37 unless the row names another run; the record of
R34 to R38 compares each with R32.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| ECO targets | 0 cells added, removed, resized, moved; at most 60 nets rerouted | 0, 0, 0, 0; 17 nets (5 routed anew, 7 made, 5 tapped) | R37, 10025c9 |
| masks | V5 to M9 and the base layers unchanged | 0 changes on V5 to M9, base layers, placement, clock tree, ports, pins; V1 to V4 and M2 to M5 changed, M1 not | R37, 10025c9 |
| spares used | from the clusters nearest the touched cells, by query | `spare_51`: nand2_0, nor2_0, nand2_1, inv_0, oai22; `spare_14`: inv_0, oai22 | R37, 10025c9 |
| spares left | given per level | top 833 cells (721 of the kit, 112 clock buffers), 54 whole clusters; tile 315 cells, 21 clusters | R37, 10025c9 |
| changed paths | 833 ps at SS, hold at every corner | into `mode[0]` D: setup +98.2 ps SS, hold +78.8 ps FF; into `mode[1]` D: +137.9 ps, +81.1 ps (one corner a session) | R37, 10025c9 |
| core clock, setup | 833 ps at SS with 5% OCV | SS / TT / FF: +47.2 / +121.9 / +159.9 ps (release 2.1: +47.1 / +121.9 / +159.9) | R37, 10025c9 |
| hold | every corner | FF / TT / SS: +4.3 / +10.2 / +18.8 ps | R37, 10025c9 |
| flat timing across the hierarchy | no negative slack | setup +24.6 ps at SS, hold +4.0 ps at FF, as release 2.1 | R37, 10025c9 |
| static IR drop, top | 2.0% of the 3% per rail | VDD 1.70%, VSS 1.78% | R37, 10025c9 |
| power, workload at TT | reported | 182.4 mW with its four tiles | R37, 10025c9 |
| overlong frames | dropped to `tlast` | run overlong passes on 2.2's RTL and fails on 2.1's; the sign-off's twelfth run rounding_overlong passes | R37, 10025c9 |
| case set and period | a case set for another core period is refused | the 909 ps cases fail at 833 ps | R37, 10025c9 |
| bench | every run passes | 12 of 12, gate-level 24 of 24 items | R37, 10025c9 |
| equivalence | the final netlist against the patched RTL | pass, with the RTL synthesized alone and with the RTL | R37, 10025c9 |
| spare checks | used spares held to the mapping, unused ones to their ties | pass; a used spare's input put back on its tie and an unused spare's input on a design net each fail | R37, 10025c9 |
| mutants, coverage | 85% and 70%, 90% | 26 of 30 (2 proved equivalent) and 18 of 20; 100% of lines and branches | R37, 10025c9 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at `dmac_top_1200_eco`, and at the other four | R37, 10025c9 |
| release | the release bars | SIGNOFF PASS with the release bars at all five | R38, 384b4b3 on R37's build |

Open: the mapping is chosen by distance, not timing (R35's first
structure missed setup by 5.5 ps and was restructured); the overlong run's
core reset cannot tell 2.1 from 2.2, and the tail's read rate, credits and
configuration packets over 1,024 beats are not checked; the top's hold at
FF stays +4.3 ps, below the route stage's 8 ps margin, as in release 2.1.

## Release 2.1, spare cells in the 1.2 GHz grade

![dmac_top of release 2.1 after routing, run R32](runs/img/dmac_top_2_1_final.png)

| placed `dmac_tile`, spares in red | placed `dmac_top`, spares in red |
| --- | --- |
| ![tile placement with spare clusters, R32](runs/img/dmac_tile_2_1_spares.png) | ![top placement with spare clusters, R32](runs/img/dmac_top_2_1_spares.png) |

Release 2.1 is release 2.0 laid out anew at both levels with clusters of
spare cells in its base layers, for a later fix in the metal and via
layers alone (specification, section Release 2.1, Spare cells). The RTL,
bench, constraints, locked limits and targets are release 2.0's. It is
signed off at commit 20f3937: run R32, `make signoff` from a clean
checkout at that commit, gives SIGNOFF PASS at the grade's two
configurations and at release 1.1's with every project check passing, the
spares' checks and faults included, and R33, `make release` in the same
checkout, passes the release bars at all four. Every figure below comes
from R32, and the record of R29 to R33 compares each with R27's and gives
the builds that led to it. The spare cells are drawn in red in the
pictures, 2 um larger than they are.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup | 833 ps at SS with 5% OCV | SS / TT / FF: tile +29.7 / +149.8 / +188.3 ps, top +47.1 / +121.9 / +159.9 ps | R32, 20f3937 |
| hold | every corner | FF / TT / SS: tile +8.4 / +17.9 / +32.8 ps, top +4.3 / +10.1 / +18.8 ps | R32, 20f3937 |
| flat timing across the hierarchy | no negative slack | setup +24.6 ps at SS (inside a tile; across tiles +117.6 ps, output stream +57.4 ps), hold +4.0 ps at FF | R32, 20f3937 |
| spare cells | a cluster within 25 um of every cell, about 1% of the cells | tile 21 clusters, 273 cells and 42 clock buffers, 1.25% of 21,802, worst cell 24.49 um (25.65 um in the pin-edge band, limit 26.5 um); top 56 clusters, 728 cells and 112 clock buffers, 2.88% of 25,249, worst cell 23.57 um | R32, 20f3937 |
| spare checks | kit, reach, keep-outs, ties, open outputs, registers on the tree and on a chain | pass on the placed and final layouts of both levels; a removed cluster, a spare input on a design net and a spare register off its chain each fail | R32, 20f3937 |
| scan shift | every chain flushed | 2,065 shift cycles on the longest chain (release 2.0: 2,055), all 12 chains of the top pass | R32, 20f3937 |
| sustained throughput | at least 1,500 deltas per kcycle | 1,872 (bench run workload at 833 ps) | R32, 20f3937 |
| peak throughput | two deltas per cycle | 1,999 deltas per kcycle (bench run peak), as in release 2.0 | R32, 20f3937 |
| bench | every run passes | 12 of 12 at both levels, and the three refused inputs of `make grade-bench` | R32, 20f3937 |
| cells, tile | 36,000 planned | 16,892 synthesized, 21,487 in the final layout, 21,802 with the spares | R32, 20f3937 |
| cells, top | 24,000 planned | 13,791 synthesized, 24,409 in the final layout, 25,249 with the spares | R32, 20f3937 |
| off-list instances | 0 at every level | 0 at both levels, spares included | R32, 20f3937 |
| SLVT share | at most 32% at each level | tile 4.4% (4.4% with the spares), top 9.8% (9.5%) | R32, 20f3937 |
| tile outline | the released outline, port edge and pin order | 137.05 x 97.74 um, abstract equal to release 1.0's | R32, 20f3937 |
| top outline | the released L, notch, channels and pin sides | 437.51 x 291.60 um box, 127,577 um2, channels 11.99 um | R32, 20f3937 |
| static IR drop, tile | 1.0% of the 3% per rail | VDD 0.49%, VSS 0.51% | R32, 20f3937 |
| static IR drop, top | 2.0% of the 3% per rail | VDD 1.70%, VSS 1.78% | R32, 20f3937 |
| power, workload at TT | reported | tile 37.84 mW, top 182.4 mW with its four tiles | R32, 20f3937 |
| mutants caught | 26 of 30, and 14 of 20 in control | as release 2.0: tile 27 of 30 and 15 of 20, top 26 of 30 (2 more proved equivalent) and 18 of 20 | R32, 20f3937 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R32, 20f3937 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | R32, 20f3937 |
| release | both levels pass the release bars | SIGNOFF PASS with the release bars at both levels of the grade, and at both of release 1.1 | R33, 20f3937 |

The cell-list script counts the final netlists by threshold voltage
(R32), the design's cells first and then with the spares:

| level | LVT | RVT | SLVT | spare cells | off-list |
| --- | --- | --- | --- | --- | --- |
| `dmac_tile` | 3,964 (18.4%), 4,006 (18.4%) | 16,572, 16,845 | 951 (4.4%), 951 (4.4%) | 315 | 0 |
| `dmac_top` | 1,883 (7.7%), 1,995 (7.9%) | 20,134, 20,862 | 2,392 (9.8%), 2,392 (9.5%) | 840 | 0 |

The grade's flow on main now builds release 2.1. Release 2.0 builds from
its own commit (table under Using the repository).

## The 1.2 GHz grade (release 2.0)

![dmac_top of the 1.2 GHz grade after routing, run R27](runs/img/dmac_top_1200_final.png)

Release 2.0 is release 1.1's RTL, interface and bench laid out anew at
both levels with `clk` at 833 ps (specification, section Release 2.0). It
is signed off at commit fd8cd4d: run R27, `make signoff` from a clean
checkout at that commit, gives SIGNOFF PASS at both levels of the grade
and of release 1.1 with every project check passing, and R28, `make
release` in the same checkout, passes the release bars at all four
configurations. Every figure below comes from R27 unless the row names
another run. The plan, the misses of release 1.1 at 833 ps and each
layout attempt are in the records of R18 to R20, the bench at the run's
core period and the tile's drop in the record of R23 and R24, and the
top's output stream and the release in the record of R27 and R28.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup | 833 ps at SS with 5% OCV | SS / TT / FF: tile +25.9 / +148.0 / +185.7 ps, top +35.8 / +125.1 / +168.5 ps | R27, fd8cd4d |
| hold | every corner | FF / TT / SS: tile +8.7 / +18.2 / +33.3 ps, top +8.9 / +14.1 / +23.1 ps | R27, fd8cd4d |
| stream clock | 1,818 ps, crossings bounded to 833 ps | met, inside the top's setup figure | R27, fd8cd4d |
| flat timing across the hierarchy | no negative slack | setup +21.1 ps at SS (inside a tile; output stream +55.6 ps), hold +8.8 ps at FF | R27, fd8cd4d |
| sustained throughput | at least 1,500 deltas per kcycle | 1,872 (bench run workload at 833 ps) | R27, fd8cd4d |
| peak throughput | two deltas per cycle | 1,999 deltas per kcycle (bench run peak); the design issues two updates in every cycle, and the bench's window, taken on the stream clock, reads 4,097 cycles for 4,096 | R27, fd8cd4d |
| short_frames | the least figure that the case generator sets for 833 ps, 1,595 | 1,680 | R27, fd8cd4d |
| bench | every run passes | 12 of 12 at both levels, and the three refused inputs of `make grade-bench` | R27, fd8cd4d |
| cells, tile | 36,000 planned | 16,892 synthesized, 21,335 in the final layout | R27, fd8cd4d |
| cells, top | 24,000 planned | 13,801 synthesized, 23,981 in the final layout | R27, fd8cd4d |
| off-list instances | 0 at every level | 0 at both levels | R27, fd8cd4d |
| SLVT share | at most 32% at each level | tile 4.4%, top 9.3% | R27, fd8cd4d |
| tile outline | the released outline, port edge and pin order | 137.05 x 97.74 um, abstract equal to release 1.0's, 52.7% at start | R27, fd8cd4d |
| top outline | the released L, notch, channels and pin sides | 437.51 x 291.60 um box, 127,577 um2, channels 11.99 um | R27, fd8cd4d |
| static IR drop, tile | 1.0% of the 3% per rail | VDD 0.54%, VSS 0.51% (R21: 0.83% at the clock root) | R27, fd8cd4d |
| static IR drop, top | 2.0% of the 3% per rail | VDD 1.68%, VSS 1.75% | R27, fd8cd4d |
| power, workload at TT | reported | tile 37.41 mW, top 179.1 mW with its four tiles | R27, fd8cd4d |
| mutants caught | 26 of 30, and 14 of 20 in control | tile 27 of 30 and 15 of 20, top 26 of 30 (2 more proved equivalent) and 18 of 20: release 1.1's survivors | R27, fd8cd4d |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R27, fd8cd4d |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | R27, fd8cd4d |
| release | both levels pass the release bars | SIGNOFF PASS with the release bars at both levels of the grade, and at both of release 1.1 | R28, fd8cd4d |

The cell-list script counts the grade's final netlists by threshold
voltage (R27):

| level | LVT | RVT | SLVT | off-list |
| --- | --- | --- | --- | --- |
| `dmac_tile` | 4,171 (19.6%) | 16,232 | 932 (4.4%) | 0 |
| `dmac_top` | 2,040 (8.5%) | 19,712 | 2,229 (9.3%) | 0 |

The grade's tile is R24's, rebuilt byte for byte. Its top differs from
R24's in how the repair stages budget the output stream: R24 carried a
margin of 50 ps taken from one run, and the tree stage now measures it
(13 ps in R27) from the mean clock arrival over every register, the
tiles' included, against the top's own reference (specification, section
The top's output stream). A trial that kept the output stage by its ports
shortened its wire from about 165 um to 20 um but cost flat setup
(+19.5 ps) and the top's hold (+7.8 ps), so it was not kept.

## Status

After commit 1407af0, main carries release 3.0 (section Release 3.0
below) and every earlier release builds from its own release commit
(section Using the repository). The paragraphs and sections on
releases 1.0 to 2.2 describe them as they were signed off at those
commits, where "this checkout" is that release's own.

Release 1.1 is built from commit 46b550c. Both levels give SIGNOFF PASS
on their release 1.1 configurations in one `make signoff` from a clean
checkout (R14), with the project's own checks passing on the final
layouts, and pass the release bars (R15). R21 and R22 repeat this at
1a41f25, and R25 to R27 give SIGNOFF PASS again at 4a62e84, a8a4113 and
fd8cd4d, with R14's figures; R28 passes its release bars again.

Release 2.0, the 1.2 GHz grade, is signed off at commit fd8cd4d: in R27
(`make signoff` from a clean checkout at that commit) both grade levels
give SIGNOFF PASS with nothing open (`tb/pending` is empty) and every
project check passes on the grade's final layouts, and R28 (`make
release` in the same checkout) passes the release bars at the grade's two
configurations and release 1.1's. The grade's bench is release 1.1's,
from the same patch, which equals the sign-off's reference copy of the
bench and release patch: its runs name the case set that release 1.1's
generator writes for 833 ps with `+cases` (specification, section The
bench at 833 ps), and `make grade-bench` runs it with three refused bad
inputs in every CI run.

Release 2.1, the grade with spare cells, is signed off at commit
20f3937: in R32 (`make signoff` from a clean checkout at that commit)
both grade levels give SIGNOFF PASS with nothing open (`tb/pending` is
empty) and every project check passes on the grade's final layouts, the
spare cells' floorplan checks on the placed and final layouts of both
levels and their three faults included, and R33 (`make release` in the
same checkout) passes the release bars at all four configurations.
Release 2.0 stays signed off at fd8cd4d (R27, R28) and builds from that
commit.

Release 2.2, the metal-only fix of an overlong frame on release 2.1's top,
is signed off at commit 10025c9: in R37 (`make signoff` from a clean
checkout at that commit) all five configurations give SIGNOFF PASS with
nothing open (`tb/pending` is empty) and every project check passes on
each set of final layouts, and R38 (`make release` in the same checkout,
brought to 384b4b3) passes the release bars at all five. Releases 1.0, 1.1 and 2.1 rebuild
there with final DEFs equal to R32's byte for byte, and release 2.1 stays
signed off at 20f3937 (R32, R33).

What changed since release 1.0 (commit be3b243):

- The readout rounds half up where release 1.0 truncates (Interface,
  section Output stream). The RTL, model and bench of release 1.1 are the
  patch `eco/release_1_1.patch`, which make applies to a copy under
  `build/eco/source`. The bench has a twelfth run, rounding, and the
  readout has a unit bench for accumulators that the stream cannot reach.
- The change is an ECO on the routed tile of release 1.0 (specification,
  section Release 1.1; record of R13 and R14). The top keeps its layout
  and takes the new tile's layout and views, once the new tile's abstract
  is found equal to release 1.0's.
- `signoff/dmac_tile_eco.toml` and `signoff/dmac_top_eco.toml` sign off
  release 1.1, each with the locked limits. The tile's has a frozen table
  against release 1.0 and the ECO's targets.
- `make signoff` now runs the floorplan check on the final layouts of both
  levels (with faults on the top's final layout), and scan shift and
  four-state simulation on the final netlists.

Release 1.0 is still built from this checkout. Its RTL is unchanged, and
its constraints and scripts changed only in form for the grade: the
constraints take the core period as a variable whose default is 909 ps,
and the scripts read their settings and LEFs through shared files. R21
and R24 to R27 rebuilt both levels of release 1.0, and release 1.1's tile, into
final DEFs equal byte for byte to those of R16. `make dmac_tile-final dmac_top-final` builds it
under `build/dmac_tile` and `build/dmac_top`, and
`signoff/dmac_tile.toml` and `signoff/dmac_top.toml` sign it off. Its
figures are those of R11 at commit be3b243.

What the grade adds:

- `constraints/grade_1200.sdc` holds the core period, which both levels'
  grade constraints read ahead of release 1.1's. `flow/LEVEL_1200` holds
  each level's grade settings: the released tile core and pins, LVT
  scan flops and a placement blockage over the one rail stretch that
  reaches the straps only at its ends in the tile, and at the top kept
  input buffers and an output stream repaired against its budget less a
  margin that the tree stage measures (specification, section The top's
  output stream).
- `make grade-TARGET` runs any target for the grade in
  `build/grade_1200`, such as `make grade-dmac_top-final` or
  `make grade-views`.
- `signoff/dmac_tile_1200.toml` and `signoff/dmac_top_1200.toml` sign the
  grade off with its locked limits.

What release 2.1 adds to the grade:

- `flow/scripts/spares.tcl`, in the grade's placement stage at both
  levels (settings `spare_reach`, `spare_pin_band`, `spare_band_reach`,
  `spare_channel_width`), places the spare clusters on a grid over the
  rows and puts each spare register into a chain of `clk`. The tree stage
  hangs the spare registers on the built tree.
- The floorplan check holds the spares on the grade's placed and final
  layouts (`make grade-floorplan-check`, `grade-floorplan-check-top`,
  `grade-floorplan-check-final`), and `make grade-spares-bad` shows it
  failing on a removed cluster, a spare input on a design net and a spare
  register off its chain. The cell list gives every figure with and
  without the spares.

Open points:

- Release 1.1's bench, which releases 1.1 to 2.1 run, takes its period
  (`+period_ns`, from the configuration's clock) and its case set
  (`+cases`) from two plusargs and does not compare them, so a run at
  909 ps given the 833 ps set would be held to the lower bar of
  short_frames (1,595 in place of 1,741). Release 2.2's bench refuses a
  case set written for another period (`make eco22-bench`); release 1.1's
  bench stays as locked.
- The bump array (43.2 um per rail, 8 um pads) is a requirement on the
  chip that a package must confirm (integration notes, section Power).
- Fourteen surviving mutants remain in each release, none of them visible
  at a port (record of R9). Top mutant 19 only moves the cycle at which a
  later configuration header acts, which the Interface does not fix. The
  grade has the same draw and the same survivors, traced again at 833 ps
  in the simulator (record of R23 and R24).
- The tile's survivor that holds the readout's stage 3 clock gate open
  (number 21 in the draw of release 1.0, 24 in that of release 1.1) was
  traced again on the rounding readout (record of R17). It changes no
  value at the top's ports and no `ro_valid` or valid `ro_data` of a
  tile, also while `m_axis_tready` holds the output back, because stage 3
  never holds a row. It shows only at a tile's `ro_data` for one cycle
  after the first edge of a clear or reset, while `ro_valid` is low,
  which the Interface leaves undefined, so the bench is not changed. All
  survivors were traced again at 833 ps for the grade (record of R23 and
  R24).
- The SRAM timing rests on typical-only views with a derate.
- The grade top's repair margin for the output stream (13 ps in R27,
  14 ps in R32) is a first-order figure: after routing the output stream
  keeps +76.8 ps in the top's own timing and +55.6 ps in the flat timing,
  21.2 ps apart (R32: +78.7 and +57.4 ps, 21.3 ps apart),
  since the flat reference is one register rather than the mean, each
  reference has its own common-path credit, and the tree moves after the
  tree stage (specification, section The top's output stream).
- The grade top's hold at FF is +4.3 ps in R32 (R27: +8.9 ps), on the
  input `s_axis_tdata[62]` of the stream clock, whose domain has no spare
  cells. It is positive, but below the route stage's hold margin of 8 ps,
  which is judged on global routes (+10.0 ps there in R32).
- The top's spare cells are 2.9% of its standard cells where the plan
  expects about 1%. Its rows spread thin over the strips between and
  around the tiles, and the reach is set by area (specification, section
  Release 2.1, Spare cells). The tile's are 1.25%.
- The spare registers hang on ungated leaves, which come before the
  clock gates, so they arrive early and set the least `clk` insertion of
  both levels' timing views: `spare_46_reg` at the top (262.4 ps at SS,
  where the design registers start at 341.4 ps) and `spare_19_reg` in the
  tile (142.1 ps, design registers from 156.2 ps) (R34; integration notes,
  section Release 2.1, spare cells, which gives the design registers'
  insertion apart).
- The grade tile's flops are mostly RVT (3,934 of 4,109 in the final
  layout) though the scan swap gives them LVT: the placement stage's
  first timing-driven global placement treats the threshold voltage as a
  size and gives RVT to every flop that keeps its slack with it, and no
  step holds a flop's threshold voltage (R34; specification, section
  Release 2.1, Spare cells). The base is frozen, so release 2.2 keeps it.
- The top's final DEF of release 1.1 is release 1.0's own, and the
  sign-off refuses a frozen start equal to the final layout. So the top's
  configuration of release 1.1 has no frozen table, where the statement of
  work asks one of every ECO configuration, and its ECO stage
  compares the tile's abstract with release 1.0's instead (record of R13
  and R14). The ECO row for the top in the table above comes from R14,
  whose frozen check compared the DEF with a copy of itself.

## Using the repository

main carries release 3.0's RTL, bench and model as plain files and builds
release 3.0 alone. Every earlier release builds from its own release
commit, in a checkout of that commit with a `build/` of its own (for
example `git worktree add ../release-1.1 46b550c`):

| release | commit | what it is | command in that checkout | sign-off configurations there |
| --- | --- | --- | --- | --- |
| 1.0 | be3b243 | the RTL and flow as frozen, 1.1 GHz | `make signoff` (both levels to GDS and their sign-off) | `signoff/dmac_tile.toml`, `signoff/dmac_top.toml` |
| 1.1 | 46b550c | rounding readout, an ECO on 1.0's layouts | `make signoff` (1.0, then the ECO in `build/eco`) | `signoff/dmac_tile_eco.toml`, `signoff/dmac_top_eco.toml` |
| 2.0 | fd8cd4d | 1.1's function at 1.2 GHz, laid out anew | `make signoff`, or `make grade-dmac_top-final` | `signoff/dmac_tile_1200.toml`, `signoff/dmac_top_1200.toml` |
| 2.1 | 20f3937 | 2.0 laid out anew with spare cells in the base layers | `make signoff`, or `make grade-dmac_top-final` | `signoff/dmac_tile_1200.toml`, `signoff/dmac_top_1200.toml` |
| 2.2 | 10025c9 | 2.1 with an overlong frame dropped, metal only on 2.1's top, 2.1's tile | `make signoff`, or `make grade-eco22-dmac_top` after 2.1's top | `signoff/dmac_top_1200_eco.toml` |
| 3.0 | 6e7ed0f, main | 2.2's function with its power recovered, both levels laid out anew at 1.1 GHz | `make signoff`, then `make release` | `signoff/dmac_tile_lp.toml`, `signoff/dmac_top_lp.toml` |

The locked patches of releases 1.1 and 2.2 stay in `eco/`, and the
cycle comparison takes release 2.2's RTL from its release commit by git,
so a checkout needs the history.

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off and is needed to run the checks. The design tools, their
versions and which of them runs each step are listed in `tools/README.rst`.

- `make ci` is the test command, and `bash .ci/run` installs what it needs
  and runs it. It runs the sign-off's lock, design, bench, mutants and
  coverage checks at both levels, the case generator with the workload's
  stimulus compared with release 1.1's and a changed word refused, the
  readout's unit bench (which must fail on release 1.0's readout), the
  top's own logic power check on a bad report, the abstract comparison on a
  moved pin, the cell-list check and its bad case, synthesis and placement
  of the tile, equivalence of the placed tile with the RTL, the early
  sign-off of both levels, the floorplan check with its faults and the
  spare cells' faults, scan shift and four-state checks with their bad
  cases, and synthesis of the top.
- `make cases` writes the bench's cases into `build/cases` with the bench's
  own generator, and `make cases-check` compares the workload's stimulus
  with release 1.1's (R14).
- `make dmac_tile-final` and `make dmac_top-final` build a level to GDS,
  with `make LEVEL-STAGE` for each stage (synth, floorplan, place, cts,
  route, final) and `make dmac_tile-abstract` for the tile's views.
- `make signoff` builds both levels from a clean checkout, runs the
  sign-off at both, and runs the project's own checks on the final
  layouts: the cases, the readout's unit bench, the floorplan check on the
  placed and final layouts with its faults, the spare cells' faults, the
  tile's abstract against the released one, scan shift through every
  chain, four-state reset, flat timing, the stream ports' timing, SRAM
  view timing, the cell count by Vt, equivalence of the final tile with
  the RTL, the hand-off views, and the top's own logic power.
- `make release` runs the release bars at both levels after `make signoff`.
- `make views` builds the hand-off views (GDS, LEF, Liberty at three
  corners, netlist, SPEF, SDC of each mode) into `build/views/`.
- `make pictures` and `make spare-pictures` draw each level's final layout
  and its placement with the spare cells.
- `make timing-classes` groups the failing endpoints of the final layouts
  by register.
- `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/`; `models/` behavioural macro models for simulation |
| `tb/` | testbenches |
| `model/` | reference model and case generator |
| `tests/` | bad inputs of the project's checks, and the released tile abstract and workload checksum that checks compare with |
| `eco/` | the locked patches of releases 1.1 and 2.2 |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, final and view scripts, settings by level |
| `scripts/` | cell list, SRAM power views, floorplan check, scan chain tracer, flat timing, feed points, GDS merge, pictures (the spare cells' too), abstract comparison, pin template, timing classes, port timing, the top's own logic power |
| `signoff/` | sign-off configurations, locked limits, design descriptions |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, their records and excerpts of the sign-off reports |
| `tools/` | everything specific to the design tools |
