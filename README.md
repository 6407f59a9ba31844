# Facade-DMAC

Facade-DMAC is the delta-encoded sparse-input INT8 MAC array of an
always-on camera SoC. It takes activation frames from the image signal
processor on a 64-bit AXI4-Stream, forwards only the activations that
changed by more than a per-channel threshold, and adds delta times weight
into 8,192 persistent 24-bit pre-activations held in SRAM. A readout
streams them out through ReLU and a shift requantizer. It is built on
ASAP7 with the product's restricted cell list as a top level (`dmac_top`)
with four hardened tiles (`dmac_tile`), 66 SRAM macros in all, at
1.1 GHz.

![dmac_top after routing, run R4](runs/img/dmac_top_final.png)

## Status

Both levels are built from RTL to GDS and run through the whole sign-off.
`dmac_tile` gives SIGNOFF PASS (run R6). `dmac_top` is **not signed off**:
its static IR drop reads 7.0% against its 2.0% share (runs R5 and R7), and every other check passes, and the
miss stands in `signoff/pending` with its cause. The RTL is frozen as it
stands at commit 9071eef, its last change; a later RTL change names the
report, review finding or failing test that asks for it.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup | 909 ps at SS with 5% OCV | tile +33.7 ps, top +71.7 ps (sign-off) | R5, R6 |
| hold | SS and FF | tile +7.1 ps, top +8.4 ps at FF (sign-off) | R5, R6 |
| flat timing across the hierarchy | no negative slack | setup +35.1 ps at SS, hold +7.1 ps at FF | R4 at 9fb29ee |
| stream clock | 1,818 ps | met (top sign-off) | R5 |
| sustained throughput | at least 1,500 deltas per kcycle | 1,872 (bench run workload) | bench at 2b38c65 |
| peak throughput | at least 1.95 deltas per cycle | 2.00 (bench run peak) | bench at 2b38c65 |
| cells, tile | 27,000 planned, corrected to 18,000 | 15,987 at first synthesis, 21,203 placed at sign-off | R1 at 7eb3832, R6 |
| cells, top | 12,000 planned | 12,794 at first synthesis, 24,295 placed at sign-off | R1, R5 |
| off-list instances | 0 | 0 at both levels | R1, R5 |
| SLVT share | at most 32% | tile 9.1%, top 2.4% | R1, R2 |
| tile utilization | 52% at start | 52.1% at start, 58.3% at sign-off | R2, R6 |
| top outline | L, 1.5:1, notch 40% x 50% | 437.51 x 291.60 um, notch 175.01 x 145.80 um, 102,060 um2 | R3 |
| tile channels | at most 12 um | 11.99 um | R3 |
| static IR drop, tile | 1.0% | 0.96% | R6 |
| static IR drop, top | 2.0% | 7.02% (open) | R5 |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 18 of 20, tile 27 of 30 and 15 of 20 | CI at 2b38c65 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI at 2b38c65 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF OPEN on ir alone | R6, R8 |

Runs, their records and excerpts of the sign-off reports are in `runs/`.

## Using the repository

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off and is needed to run the checks; the design tools and
which of them runs each step are listed in `tools/README.rst`.

- `make ci` is the test command. It runs the sign-off's lock, design and
  bench, mutants and coverage checks at both levels, the cell-list check and its bad case,
  synthesis and placement of the tile, equivalence of the placed tile
  netlist with the RTL, the early sign-off of both levels, and the
  project's floorplan, scan shift and four-state checks with their bad
  cases. `bash .ci/run` installs what it needs and runs it.
- `make dmac_tile-final`, `make dmac_top-final` build a level to GDS;
  `make signoff` rebuilds every level from a clean checkout, runs the
  sign-off at both levels and the project's own checks (floorplan, scan
  shift through every chain, four-state reset, flat timing).
- `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/`; `models/` behavioural macro models for simulation |
| `tb/` | testbenches |
| `model/` | reference model and case generator |
| `tests/` | generated cases and bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final scripts, settings by level |
| `scripts/` | cell list, floorplan check, scan chain tracer, flat timing, feed points, GDS merge, pictures |
| `signoff/` | sign-off configurations, locked limits, design descriptions, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | everything specific to the design tools |
