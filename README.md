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

![dmac_top after routing, run R11](runs/img/dmac_top_final.png)

## Targets and results

Every figure below comes from run R11, `make signoff` from a clean
checkout at commit be3b243, unless the row names another run. Runs and
their records are in `runs/`, and excerpts of both sign-off reports in
`runs/signoff/`.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup | 909 ps at SS with 5% OCV | tile +33.7 ps, top +59.6 ps | R11, be3b243 |
| hold | SS and FF | tile +7.1 ps, top +7.9 ps, both at FF | R11, be3b243 |
| stream clock | 1,818 ps | met, inside the top's setup figure | R11, be3b243 |
| flat timing across the hierarchy | no negative slack | setup +29.7 ps at SS, hold +6.4 ps at FF | R11, be3b243 |
| sustained throughput | at least 1,500 deltas per kcycle | 1,872 (bench run workload) | R11, be3b243 |
| peak throughput | two deltas per cycle | 2,000 deltas per kcycle (bench run peak) | R11, be3b243 |
| cells, tile | 27,000 planned, corrected to 18,000 | 15,973 synthesized, 21,203 placed | R11, be3b243 |
| cells, top | 12,000 planned | 13,598 synthesized, 23,431 placed | R11, be3b243 |
| off-list instances | 0 at every level | 0 at both levels | R11, be3b243 |
| SLVT share | at most 32% at each level | tile 5.3%, top 7.6% | R11, be3b243 |
| tile outline | rectangle, 52% starting utilization, ports on one long edge | 137.05 x 97.74 um, 13,395 um2 (goal at most 13,400), 52.1% at start | R11 at be3b243, R2 at 74c99d4 |
| top outline | L, 1.5:1 box, notch 40% x 50% | 437.51 x 291.60 um box, 127,577 um2 (goal at most 127,600), notch 175.01 x 145.80 um | R11, be3b243 |
| tile channels | at most 12 um | 11.99 um | R11, be3b243 |
| static IR drop, tile | 1.0% of the 3% per rail | 0.42% VDD, 0.42% VSS | R11, be3b243 |
| static IR drop, top | 2.0% of the 3% per rail | 1.53% VDD, 1.60% VSS | R11, be3b243 |
| mutants caught | 26 of 30, and 14 of 20 in control | top 26 and 18, tile 27 and 15 | R11, be3b243 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R11, be3b243 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | R11, be3b243 |
| release | both levels pass the release bars | SIGNOFF PASS with the release bars at both levels | R12, be3b243 |

The drop figures rest on the SRAM powers that the specification states
and, like every timing figure inside a macro, on the kit's typical-only
SRAM views, so they are estimates.

The cell-list script counts the final netlists by threshold voltage
(R11):

| level | LVT | RVT | SLVT | macros and blocks | off-list |
| --- | --- | --- | --- | --- | --- |
| `dmac_tile` | 4,059 | 16,022 | 1,122 (5.3%) | 14 | 0 |
| `dmac_top` | 1,891 | 19,759 | 1,781 (7.6%) | 14 | 0 |

## Status

Release 1.0 is built from commit be3b243. Both levels give SIGNOFF PASS
in one `make signoff` from a clean checkout (R11), with the project's own
checks passing. Nothing stands in `signoff/pending`. The RTL is frozen
as it stands at commit 9071eef (specification, section RTL freeze).

Open points:

- The bump array (43.2 um per rail, 8 um pads) is a requirement on the
  chip that a package must confirm (integration notes, section Power).
- Fourteen surviving mutants remain, none of them visible at a port
  (record of R9). Top mutant 19 only moves the cycle at which a later
  configuration header acts, which the Interface does not fix.
- The SRAM timing rests on typical-only views with a derate.

## Using the repository

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off and is needed to run the checks. The design tools, their
versions and which of them runs each step are listed in `tools/README.rst`.

- `make ci` is the test command, and `bash .ci/run` installs what it needs
  and runs it. It runs the sign-off's lock, design, bench, mutants and
  coverage checks at both levels, the cell-list check and its bad case,
  synthesis and placement of the tile, equivalence of the placed tile with
  the RTL, the early sign-off of both levels, and the project's floorplan,
  scan shift and four-state checks with their bad cases.
- `make dmac_tile-final` and `make dmac_top-final` build a level to GDS.
- `make signoff` rebuilds every level from a clean checkout, runs the
  sign-off at both levels, and runs the project's own checks: floorplan,
  scan shift through every chain, four-state reset, flat timing, SRAM view
  timing and the hand-off views.
- `make release` runs the release bars on both levels after `make signoff`.
- `make views` builds the hand-off views (GDS, LEF, Liberty at three
  corners, netlist, SPEF, SDC of each mode) into `build/views/`.
- `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/`; `models/` behavioural macro models for simulation |
| `tb/` | testbenches |
| `model/` | reference model and case generator |
| `tests/` | generated cases and bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and view scripts, settings by level |
| `scripts/` | cell list, SRAM power views, floorplan check, scan chain tracer, flat timing, feed points, GDS merge, pictures |
| `signoff/` | sign-off configurations, locked limits, design descriptions, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, their records and excerpts of the sign-off reports |
| `tools/` | everything specific to the design tools |
