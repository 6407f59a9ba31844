R21 and R22: release 2.0 from a clean checkout
==============================================

We cloned main at commit 1a41f25 into a new checkout with an empty build
folder and ran ``make signoff`` (run R21, 58 minutes on the machine's 15
cores). It rebuilt release 1.0, applied the ECO of release 1.1, built the
1.2 GHz grade at both levels, signed off release 1.1 and the grade at
each level, and ran the project's checks on both sets of final layouts.
Then ``make release`` ran the release bars on the four configurations in
the same checkout, side by side (run R22, 60 minutes).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - make signoff (R21)
     - --release (R22)
   * - ``dmac_tile_eco``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS with the release bars, 30 checks passed
   * - ``dmac_top_eco``
     - SIGNOFF PASS, 30 checks passed, frozen not applicable
     - SIGNOFF PASS with the release bars, 30 checks passed
   * - ``dmac_tile_1200``
     - SIGNOFF OPEN, 25 checks passed; bench, coverage, mutants and
       gatesim open
     - SIGNOFF FAIL, the same four checks, since the release bars take
       no open item
   * - ``dmac_top_1200``
     - SIGNOFF OPEN, 25 checks passed; bench, coverage, mutants, gatesim
       and levels open
     - SIGNOFF FAIL, the same five checks

Release 1.1 gave R14's figures at both levels: setup +27.1 ps in the tile
and +59.6 ps at the top, hold +6.4 and +7.9 ps, drop 0.42% and 1.60%, and
power 34.19 and 163.65 mW. Its top configuration no longer has a frozen
table, and its ECO stage found the ECO tile's abstract equal to release
1.0's. Every open item of the grade is the bench run short_frames, whose
least figure the locked cases set for 909 ps, and the checks that stop at
it (``tb/pending``). The top's levels item is open because the tile's
report is open. The record check compared 14 figures of the tile and 17
of the top with ``runs/signoff.csv`` and found them within 2%.

The grade's figures
-------------------

They equal R20's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dmac_tile``
     - ``dmac_top``
   * - setup, SS
     - +27.9 ps
     - +59.0 ps
   * - setup, TT and FF
     - +156.3 and +189.3 ps
     - +135.9 and +175.9 ps
   * - hold, FF
     - +9.3 ps
     - +9.2 ps
   * - hold, SS and TT
     - +30.3 and +18.1 ps
     - +31.1 and +17.4 ps
   * - clock latency, mean at the port registers, SS
     - 193.5 ps
     - 356.9 ps
   * - port register skew
     - 7.7 ps
     - 7.4 ps
   * - power, workload at TT
     - 37.25 mW
     - 178.5 mW
   * - drop, VDD / VSS
     - 0.83% / 0.46%
     - 1.67% / 1.74%
   * - cells in the final layout
     - 21,204
     - 24,231
   * - SLVT
     - 5.3%
     - 8.9%

The project's checks on the grade all passed: the bench at 833 ps on the
grade's cases (all twelve runs) with short_frames failing on release 1.1's
cases, the floorplan check on the placed tile (8 passed) and on both
final layouts (7 and 14 passed), the drop-in comparison of the tile's
abstract with release 1.0's, scan shift through 2 and 12 chains,
four-state reset on the final netlists, flat timing (setup +22.6 ps at SS,
hold +9.5 ps at FF), the SRAM view timing at both levels and three
corners, the cell count by Vt with no off-list instance, equivalence of
the final tile with release 1.1's RTL, and the hand-off views. The checks
of release 1.1 passed as in R14, and the abstract comparison refused a
copy of the tile's abstract with ``bc_a_col[0]`` moved.

What was not run
----------------

- Mutants and coverage on the grade's configurations, which stop at
  short_frames. The grade's RTL and bench are release 1.1's, whose
  figures are R14's.
- An equivalence proof of the grade's top by the project's own check. The
  sign-off's rtl and equiv checks passed on it.
