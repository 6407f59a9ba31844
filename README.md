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

![dmac_top after placement, run R3](runs/img/dmac_top_place.png)

## Status

The RTL, model, testbench, constraints and the flow through placement are
in place at both levels. Clock trees, routing, GDS and the full sign-off
are not done yet, so the design is **not signed off**. Open items are
listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 909 ps at SS with 5% OCV | tile WNS +28.9 ps, top +54.2 ps after placement (estimate, ideal clocks) | R2, R3 at 74c99d4 |
| stream clock | 1,818 ps | met at placement (top) | R3 at 74c99d4 |
| sustained throughput | at least 1,500 deltas per kcycle | 1,872 (bench run workload) | bench at 385b82e |
| peak throughput | at least 1.95 deltas per cycle | 2.00 (bench run peak) | bench at 385b82e |
| cells, tile | 27,000 planned (limit 54,000) | 15,987 at first synthesis, 18,066 placed without taps | R1 at 7eb3832, R2 |
| cells, top | 12,000 planned (limit 24,000) | 12,794 at first synthesis | R1 at 7eb3832 |
| off-list instances | 0 | 0 at both levels | R1, R2 |
| SLVT share | at most 32% | tile 9.1%, top 1.1% | R1 |
| tile utilization | 52% at start | 52.1% | R2 |
| top outline | L, 1.5:1, notch 40% x 50% | 437.51 x 291.60 um, notch 175.00 x 145.80 um | R3 |
| tile channels | at most 12 um | 11.99 um | R3 |
| static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run yet | |

Runs and their records are in `runs/`.

## Using the repository

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off and is needed to run the checks; the design tools and
which of them runs each step are listed in `tools/README.rst`.

- `make ci` is the test command. It runs the sign-off's lock, design and
  bench checks at both levels, the cell-list check and its bad case,
  synthesis and placement of the tile, equivalence of the placed tile
  netlist with the RTL, the early sign-off of both levels, and the
  project's floorplan, scan shift and four-state checks with their bad
  cases. `bash .ci/run` installs what it needs and runs it.
- `make dmac_tile-place`, `make dmac_top-place` build a level up to
  placement; `make signoff` rebuilds every level and runs the sign-off.
- `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/`; `models/` behavioural macro models for simulation |
| `tb/` | testbenches |
| `model/` | reference model and case generator |
| `tests/` | generated cases and bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts, settings by level |
| `scripts/` | cell list, floorplan check, scan chain tracer, pictures |
| `signoff/` | sign-off configurations, locked limits, design descriptions, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | everything specific to the design tools |
