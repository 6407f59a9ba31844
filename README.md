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

![dmac_top after routing, run R11; release 1.1 keeps this layout](runs/img/dmac_top_final.png)

## Targets and results

This is release 1.1, built from commit 46b550c. Every figure below comes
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

## Status

Release 1.1 is built from commit 46b550c. Both levels give SIGNOFF PASS
on their release 1.1 configurations in one `make signoff` from a clean
checkout (R14), with the project's own checks passing on the final
layouts, and pass the release bars (R15). Nothing stands in
`signoff/pending`.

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

Release 1.0 is still built from this checkout: its RTL, constraints and
scripts are unchanged, `make dmac_tile-final dmac_top-final` builds it
under `build/dmac_tile` and `build/dmac_top`, and
`signoff/dmac_tile.toml` and `signoff/dmac_top.toml` sign it off. Its
figures are those of R11 at commit be3b243.

Open points:

- The bump array (43.2 um per rail, 8 um pads) is a requirement on the
  chip that a package must confirm (integration notes, section Power).
- Fourteen surviving mutants remain in each release, none of them visible
  at a port (record of R9). Top mutant 19 only moves the cycle at which a
  later configuration header acts, which the Interface does not fix.
- The SRAM timing rests on typical-only views with a derate.
- The top's final DEF of release 1.1 is release 1.0's own, and the
  sign-off refuses a frozen start equal to the final layout. So the top's
  configuration of release 1.1 has no frozen table, and its ECO stage
  compares the tile's abstract with release 1.0's instead (record of R13
  and R14). The ECO row for the top in the table above comes from R14,
  whose frozen check compared the DEF with a copy of itself.

## Using the repository

The sign-off command `signoff`, installed on the build machine, is the
project's sign-off and is needed to run the checks. The design tools, their
versions and which of them runs each step are listed in `tools/README.rst`.

- `make ci` is the test command, and `bash .ci/run` installs what it needs
  and runs it. It runs the sign-off's lock, design, bench, mutants and
  coverage checks at both levels of both releases, the run rounding on
  release 1.0 (which must fail), the readout's unit bench on both
  releases (which must fail on 1.0), the cell-list check and its bad case,
  synthesis and placement of the tile, equivalence of the placed tile with
  the RTL, the early sign-off of both levels, and the project's floorplan,
  scan shift and four-state checks with their bad cases.
- `make dmac_tile-final` and `make dmac_top-final` build a level to GDS.
- `make eco` applies the ECO of release 1.1 to release 1.0's databases,
  into `build/eco`.
- `make signoff` rebuilds release 1.0 from a clean checkout, applies the
  ECO, runs the sign-off of release 1.1 at both levels, and runs the
  project's own checks on its final layouts: the readout's unit bench,
  floorplan (placed tile, both final layouts, top faults), scan shift
  through every chain, four-state reset, flat timing, SRAM view timing and
  the hand-off views.
- `make release` runs the release bars on both levels of release 1.1 after
  `make signoff`.
- `make views` builds the hand-off views of release 1.1 (GDS, LEF,
  Liberty at three corners, netlist, SPEF, SDC of each mode) into
  `build/views/`; with `LAYOUT=build` they come from release 1.0. The
  project's checks take `LAYOUT` the same way.
- `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL: `common/` wrappers, `tile/`, `top/`; `models/` behavioural macro models for simulation |
| `tb/` | testbenches |
| `model/` | reference model and case generator |
| `tests/` | generated cases and bad inputs of the project's checks |
| `eco/` | the patch of release 1.1 and the ECO scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and view scripts, settings by level |
| `scripts/` | cell list, SRAM power views, floorplan check, scan chain tracer, flat timing, feed points, GDS merge, pictures |
| `signoff/` | sign-off configurations, locked limits, design descriptions, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, their records and excerpts of the sign-off reports |
| `tools/` | everything specific to the design tools |
