R41 to R47: release 3.0's power changes and its sign-off runs
=============================================================

.. image:: ../img/dmac_top_3_0_final.png
   :alt: release 3.0's top after routing

.. image:: ../img/dmac_tile_3_0_final.png
   :alt: release 3.0's tile after routing

The pictures are R47's final layouts, drawn by ``scripts/layout_picture.tcl``
(the script of ``make pictures``, run on its own so that the checkout's
stages stay as built).

Each change of release 3.0 answers a cause of the record of R39 and R40
and is measured at the stage that shows it, against the layout before it
with the same gate-level workload (specification, section Release 3.0).
Gate, register and tree changes are judged after the tree, with the
project's stage power (``scripts/stage_power.sh``), or at the final
layout with the sign-off's power check.

R41: the top's clock gates
--------------------------

Commit ac9d771: 25 gates on the top's registers that release 1.1's
workload showed clocked while holding (specification, section Release
3.0, Enables). The tile is R40's. The top was built from synthesis to the
tree stage at 8 threads in a clone at that commit, on a copy of R40's
tile, and measured after the tree.

.. list-table:: The top's own logic after the tree, mW
   :header-rows: 1

   * - run
     - own logic
     - clock network
     - registers
     - combinational
   * - R40
     - 9.178
     - 3.948
     - 3.972
     - 1.257
   * - R41
     - 7.359
     - 3.665
     - 2.589
     - 1.106

The gates take 1.82 mW off the top's own logic: 1.38 mW of registers,
0.28 mW of clock network and 0.15 mW of combinational power, the hold
multiplexers' among it. The cycle comparison
passes on every case (17 cases, 569,237 core cycles, 121 ports), the
bench, coverage and mutants pass at both levels (26 of 30 and 18 of 20
at the top), and the four-state reset passes.

The broadcast stages towards the tiles (1.24 mW of R39's holding power)
stay ungated. A gate that loads each stage in the cycle after its source
changed repeats release 2.2's values once a copy equals its source, but
from a random start a copy keeps its own power-up value until its source
next changes, and the tile ports show it while their valids are low. The
cycle comparison's run from a random start (reset_random) found that
difference on a trial, so the stages keep release 2.2's form.

R42: the bank's forwarding entries in place
-------------------------------------------

Commit 3cc1f1f: the sums of stages 9 and 10 in two gated entries with a
view bit (specification, section Forwarding entries written in place).
The tile was built from synthesis to the tree stage at 8 threads in a
clone at that commit and measured after the tree.

.. list-table:: The tile after the tree, mW
   :header-rows: 1

   * - run
     - total
     - logic
     - clock network
     - registers
     - combinational
   * - R40
     - 34.604
     - 10.495
     - 2.963
     - 4.039
     - 3.493
   * - R42
     - 33.668
     - 9.557
     - 2.717
     - 3.500
     - 3.339

The entries take 0.94 mW off the tile's logic. A first form with three
entries that also held stage 8, and a form that mirrored release 2.2's
stage 10 with a view of its own, both gave more survivors than the bar
allows (18 of 30 and 13 of 20, then 26 of 30 and 13 of 20 at the tile),
most of them in logic that no port and no SRAM write shows. The form
committed has one view bit: release 2.2 reads stage 10 only in the cycle
after it took stage 9's sum, so the entry that stage 9 held before the
edge serves as stage 10. Its mutants: 28 of 30 and 15 of 20 at the tile,
26 of 30 and 18 of 20 at the top, every survivor one of release 2.2's
own. The cycle comparison passes on every case.

R43: spare registers' clock and grid
------------------------------------

Both levels built from synthesis to the final layout at 4 threads from
R40's commit, with the spare-register part of the tree stage and the
spare grid changed, and measured by the sign-off's power check. The
rebuild of R40 there equals R40 byte for byte.

.. list-table:: R43, sign-off power, mW
   :header-rows: 1

   * - layout
     - tile logic
     - tile clock network
     - top own logic
     - top clock network
   * - R40
     - 10.410
     - 2.838
     - 9.163
     - 3.689
   * - spare registers straight on a leaf or on a chain of BUFx2
     - 10.151
     - 2.593
     - 8.583
     - 3.056
   * - and the grid without row samples that reach no logic
     - 10.151
     - 2.593
     - 8.402
     - 2.918

The spares' clock cells fall from 0.296 to 0.053 mW in the tile and from
1.146 to 0.344 mW at the top. The top's clusters fall from 56 to 46
(2.46% of its standard cells); the tile keeps its 21. The floorplan check
passes on the placed and final layouts of both levels, and its spare
faults, a new reach fault among them, fail as they must.

R44: the clock trees
--------------------

Pairs built at 4 threads from one snapshot of the RTL each, the baseline
with release 2.2's tree settings and the other with release 3.0's
(specification, section Clock trees). On the tile's final layout the
sign-off's power fell from 33.086 to 32.564 mW, the clock network from
2.298 to 1.926 mW, and after the tree the stage power read 33.180 and
32.660 mW. The top's own logic and SRAMs read 26.292 and 26.347 mW: the
tree's own buffers saved 0.11 mW and the old spare branches, which R43
replaces, took the rest. Final setup at SS and hold stayed met at both
levels (tile +19.5 and +10.0 ps, top +58.0 and +3.8 ps, the flow's own
reports), and the worst clock pin slew at SS fell from 57.1 to 47.7 ps in
the tile and from 108.6 ps to one pin at 63.6 ps at the top, which the
spare chains of R43 then took below 60 ps.

R45: the first clean run
------------------------

``make signoff`` from a clean clone at 6d17cee (the changes of R41 to
R44), 8 threads. The tile read 32.671 mW, 0.071 mW over its goal, and
both configurations failed the record, which had no row yet; the top
(156.03 mW, own logic 6.33 mW) failed the levels item through the tile's
verdict. Every other sign-off item passed at both levels. Of the project's
checks only the floorplan check of the top's final layout failed: one
buffer of a spare register's clock chain stood 29.2 um from the nearest
cluster, and the reach counted it as logic. 2fdc879 counts the spares'
own clock buffers with the spares, and the check then passed on R45's
layout.

R46: SRAM clock gates, and the clean run of release 3.0
-------------------------------------------------------

Commit b771e39 gates each SRAM port's clock by that port's enable in the
SRAM wrappers, and the tree stage hangs the gate in place of the SRAM pin
(specification, section SRAM clock gates). The tile after the tree read
32.580 mW against R45's 32.833 mW (stage power, both at 8 threads); a
first form with a buffer beside each gate read 32.769 mW. The cycle
comparison, the four-state reset, the readout's unit bench and the tile's
mutants (28 of 30, 15 of 20, release 2.2's survivors) passed on the
change.

``make signoff`` from a clean clone at b771e39, 8 threads, 2,408 s. Both
configurations passed every item but the record (no row) and, at the top,
levels (the tile's FAIL). The goals passed: the tile at 32.491 mW and the
top at 155.434 mW, with 6.452 mW of own logic (``make own-logic-power``:
82.0% of R14's). Every project check passed: the cases and their bad
copy, the readout's unit bench on both readouts, the cycle comparison
(17 cases, 569,237 clk and 284,520 ``isp_clk`` cycles, 121 ports, no
difference) and its one-cycle fault, the floorplan checks on the placed
and final layouts with their faults and the spare faults, the abstract
against the released one and its moved pin, scan shift through every
chain (2 in the tile, 12 at the top), four-state reset on the RTL and the
final netlists, flat timing (setup +36.7 ps at SS, hold +7.3 ps at FF,
across the tiles +160.0 and +48.7 ps), port timing, SRAM view timing,
the cell lists (no off-list cell, SLVT 5.7% and 8.5%), equivalence of the
final tile, the views, and the own logic check with its bad report.

.. list-table:: R46 against R14, mW
   :header-rows: 1

   * - figure
     - tile R14
     - tile R46
     - top own R14
     - top own R46
   * - logic
     - 10.087
     - 8.391
     - 7.871
     - 6.452
   * - clock network
     - 2.429
     - 1.558
     - 2.467
     - 2.520
   * - registers
     - 3.967
     - 3.442
     - 3.863
     - 2.553
   * - combinational
     - 3.691
     - 3.391
     - 1.541
     - 1.379
   * - leakage (inside the others)
     - 0.019
     - 0.017
     - 0.034
     - 0.034

.. list-table:: R46's timing, ps
   :header-rows: 1

   * - level
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``dmac_tile``
     - +41.6 / +192.2 / +224.4
     - +21.1 / +12.1 / +6.9
   * - ``dmac_top``
     - +57.1 / +157.1 / +210.6
     - +31.8 / +18.7 / +8.0 (7.99)

Static drop: tile 0.21%, top 1.52% on the worse rail. Wire: tile
177,343 um, top 259,881 um. Cells: tile 20,257 (20,541 with spares), top
20,538 (21,253 with spares), synthesized 15,418 and 11,445. The top's
clock network is 2.520 mW against R14's 2.467 mW, with the spares' clock
cells in it, and its registers and combinational logic carry the cut. The top's hold at FF is
0.01 ps short of the route stage's own 8 ps margin.

The sign-off's record rows of both configurations were written from R46's
reports (316665c).

R47: the sign-off with the record's rows
----------------------------------------

``make signoff`` in R46's checkout brought to 316665c, whose changes after
b771e39 are the record's rows and documents, so every stage is R46's.

The tile's run gave SIGNOFF PASS dmac_tile_lp (29 items passed, the record
among them), with figures equal to R46's (32.491 mW, setup +41.6 ps, hold
+6.9 ps, 15,418 synthesized cells, 177,343 um of wire). The top's run
gave SIGNOFF PASS dmac_top_lp (30 items passed, the levels item and the record among them), with R46's figures (155.434 mW, setup +57.1 ps, hold +8.0 ps).
