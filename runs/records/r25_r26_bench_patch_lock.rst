R25 and R26: release 1.1's bench patch back to the locked copy
==============================================================

The changed bench patch of R23 and R24 (commit c6ff8d4) did not pass the
project's CI. In a checkout beside the sign-off's locked copies, every
step that runs the sign-off fails the lock item, since the sign-off
compares ``eco/release_1_1.patch`` with its locked copy at every run and
can leave no difference open: 16 steps passed and 9 failed (the bench
steps of releases 1.0 and 1.1, both early runs of release 1.0, the design
steps of the grade and the grade's early run). Our own CI run of R24 had
cloned the repository into a folder with no locked copies beside it, where
the lock item is not applicable, so it passed 25 steps and did not show
this. The CI runs of this record clone the repository beside the locked
copies.

The change
----------

- ``eco/release_1_1.patch`` is again the locked copy, byte for byte.
  Release 1.1's configurations and ``build/eco/source`` read it alone.
- The bench at the run's core period is ``eco/bench_core_period.patch``,
  the difference between R24's release patch and the locked one: the
  generator's ``--core-period-ns`` and ``--out`` (7 lines added, 1
  changed) and the bench's ``+cases`` (4 added, 1 changed). It applies to
  the copy that the release patch writes. Both applied give R24's copy
  (commit c6ff8d4) exactly; we compared the two trees with ``diff -r``.
- ``make eco-proposed`` applies it in ``build/eco/proposed``, requires the
  909 ps cases that it writes to equal release 1.1's byte for byte, and
  writes the grade's 833 ps set, which ``scripts/compare_cases.py`` allows
  to differ only in the time-outs and in short_frames' least figure.
- ``make grade-bench`` runs the twelve runs at 833 ps with the changed
  bench on that set, and its three bad inputs. It is now a CI step
  (11 seconds).
- The grade's configurations run the locked bench on release 1.1's cases,
  as in R21. ``tb/pending`` holds four rows for them, under the locked
  list's row for the grade: short_frames in the bench, short_frames in the
  gate-level runs, coverage and mutants, which stop at that case.
- ``runs/signoff.csv`` has no conflict figure for the grade (R25, below).

The output of ``make grade-bench`` at commit 4a62e84:

.. code-block:: text

   the proposed generator's 909 ps cases equal release 1.1's: 12 runs
   12 runs, stimulus and expected readouts equal byte for byte
   time-out (us) differs in 12: config 79 -> 74, peak 34 -> 33, readout_stall 45 -> 42, reset_core 159 -> 147, reset_cross 417 -> 384, reset_ones 46 -> 43, reset_packet_cut 135 -> 125, reset_random 46 -> 43, reset_stream 67 -> 63, rounding 130 -> 121, short_frames 105 -> 98, workload 41 -> 39
   least figure differs in 1: short_frames 1741 -> 1595
   PASS workload at 833 ps: FIGURE deltas_per_kcycle 1872
   PASS peak at 833 ps: FIGURE peak_deltas_per_kcycle 1999
   PASS short_frames at 833 ps: FIGURE conflict_deltas_per_kcycle 1680
   PASS short_frames on build/eco/source/tests/cases fails: BENCH FAIL 1680 updates per 1000 cycles, at least 1741 required
   short_frames with its least figure at 1681, one above the 1680 measured
   PASS short_frames on build/grade_bench/above_cases fails: BENCH FAIL 1680 updates per 1000 cycles, at least 1681 required
   PASS the case comparison refuses a changed stimulus word: FAIL workload/stimulus.hex differs

The other nine runs print BENCH PASS.

R25
---

``make signoff`` from a clean checkout at commit 4a62e84 (47 minutes).
Every final DEF of the three builds equalled R24's byte for byte.

- dmac_tile_eco and dmac_top_eco: SIGNOFF PASS, 30 checks passed each, the
  lock included.
- dmac_tile_1200: SIGNOFF FAIL on the record item alone, with bench,
  gate-level runs, coverage and mutants open. The record held the
  conflict figure of short_frames from R24, and a run that fails gives the
  sign-off no figure ("1 recorded figures were not measured"). Every
  other recorded figure was measured equal. dmac_top_1200: the same, and
  its levels item failed because the tile's report said FAIL.
- Every project check passed.

We took the two conflict rows out of the record (commit a8a4113). R21's
record of the grade had none either.

R26
---

``make signoff`` from a clean checkout at commit a8a4113 (46 minutes,
exit 0). Every final DEF of the three builds equalled R24's byte for byte,
so the figures of R24 stand: the grade's setup at SS +25.9 ps (tile) and
+25.2 ps (top), hold at FF +8.7 and +9.7 ps, power 37.41 and 179.02 mW.

.. code-block:: text

   SIGNOFF PASS dmac_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN dmac_tile_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmac_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN dmac_top_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

At each grade level the bench passed 14 of 15 items at the tile and 15 of
16 at the top, short_frames failing with 1,680 against the locked least
of 1,741; the gate-level runs passed 22 of 24 (short_frames on the
synthesized and final netlists); coverage and mutants stopped at
short_frames. The top's levels item is open because the tile's report
says OPEN. Lock, record and every other check passed at all four, and
every project check passed. The excerpts are in ``runs/signoff/``.

CI
--

``.ci/run`` on a clean clone at commit 4a62e84 beside the locked copies,
with an empty HOME: 26 steps passed, none failed, 812 seconds. The lock
item passed in every sign-off step.

What this leaves open
---------------------

- The grade's sign-off stands open on the locked bench until the lock
  takes ``eco/bench_core_period.patch`` into its copy of
  ``eco/release_1_1.patch`` (the result is R24's patch, commit c6ff8d4).
  Once it does, the two patches merge into one, the grade's runs name the
  833 ps cases with ``+cases`` as in R24, the four rows leave the open
  list, and coverage and mutants count in the grade's sign-off again.
- The grade's coverage and mutants come from R24, which ran the same
  change inside the release patch. The locked bench does not measure them
  at 833 ps.
