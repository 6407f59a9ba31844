R15: release 1.1
================

Release 1.1 is built from commit 46b550c. We cloned main into a new
checkout with an empty build folder, ran ``make signoff`` (run R14, 46
minutes on the machine's 15 cores), which rebuilt release 1.0, applied the
ECO and signed off release 1.1, and then ``make release`` in the same
checkout. It runs ``signoff run signoff/NAME_eco.toml --release`` on both
levels, side by side, in 31 minutes. Both report.json files mark the run as
a release with no check left out.

.. list-table::
   :header-rows: 1

   * - level
     - make signoff (R14)
     - --release (R15)
   * - ``dmac_tile``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS with the release bars, 30 checks passed
   * - ``dmac_top``
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS with the release bars, 31 checks passed

Not applicable at both levels: antenna (the kit has no antenna rules),
rebuilt (no committed views) and faults (no project fault case). The tile
has no hardened block, so levels does not apply to it. Frozen, goals and
record, which did not apply or were not compared in release 1.0's runs,
pass at both levels.

The figures of R15 equal R14's, which the record of R13 and R14 lists
with those of release 1.0. The project's own checks ran in R14 on the
final layouts of release 1.1 and all passed:

- the readout's unit bench, 4,265 rows;
- the floorplan check on the placed tile (8 passed), the final tile (7
  passed) and the final top (14 passed), and all five faults on the top's
  final layout failed for the check that each names;
- scan shift through 2 chains of the tile and 12 of the top on the final
  netlists;
- four-state reset on the RTL of release 1.1 and on the final netlists;
- flat timing across both levels, setup +18.8 ps at SS and hold +6.4 ps at
  FF;
- SRAM view timing, the same at both levels and three corners;
- the hand-off views of both levels.

Later commits
-------------

The commits after 46b550c change documents, the comments of the ECO
scripts and the layouts that the project's checks read by default. Run R16
is ``make signoff`` from a clean checkout at 94b734c, 40 minutes. It gave
SIGNOFF PASS at both levels with R14's figures, every project check
passed, and the ECO's final tile DEF is byte for byte R14's. The release
bars were not run again.
