Runs
====

One row per run that reached a stage. Setup slack is at the slow corner
(SS) in mode func, hold at the fast corner (FF). Placement slack is taken
with ideal clocks and estimated wires, so it is an estimate. Figures that
rest on the typical-only SRAM views are estimates too.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - R1
     - 7eb3832
     - dmac_tile
     - synthesis
     - +8 (layout estimate)
     - 0
     - not run
     - not run
     - not run
     - 6,634 (cells and macros)
     - 15,987
   * - R1
     - 7eb3832
     - dmac_top
     - synthesis, tile as black box
     - +9 (layout estimate)
     - 0
     - not run
     - not run
     - not run
     - 4,797 (without tiles)
     - 12,794
   * - R2
     - 74c99d4
     - dmac_tile
     - detailed placement
     - +28.9
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - die 13,395
     - 20,114 (18,066 without taps)
   * - R3
     - 74c99d4
     - dmac_top
     - detailed placement
     - +54.2
     - 0
     - not run
     - 46 to 292 (trial global route)
     - not run
     - die 102,060
     - 21,017 (16,258 without taps)
   * - R4
     - 9fb29ee
     - dmac_tile
     - routed, extracted, GDS
     - +29.7
     - 0
     - +8.1
     - 0
     - 0
     - cells 7,522 (58%)
     - 23,251
   * - R4
     - 9fb29ee
     - dmac_top
     - routed, extracted, GDS
     - +67.9
     - 0
     - +9.0
     - 0
     - 0
     - cells and macros 60,021 (48%)
     - 29,070
   * - R5
     - a873cf0
     - dmac_tile
     - sign-off, clean checkout
     - +33.7
     - 0
     - +7.1
     - 0
     - 0
     - die 13,395
     - 21,203 placed
   * - R5
     - a873cf0
     - dmac_top
     - sign-off, clean checkout
     - +71.7
     - 0
     - +8.4
     - 0
     - 0
     - die 102,060
     - 24,295 placed
   * - R6
     - c42dbc0
     - dmac_tile
     - sign-off with recorded figures, SIGNOFF PASS
     - +33.7
     - 0
     - +7.1
     - 0
     - 0
     - die 13,395
     - 21,203 placed
   * - R7
     - 1522ab1
     - dmac_top
     - sign-off with recorded figures, misses only ir (pending)
     - +71.7
     - 0
     - +8.4
     - 0
     - 0
     - die 102,060
     - 24,295 placed
   * - R8
     - cece18c
     - dmac_top
     - sign-off, SIGNOFF OPEN (ir pending)
     - +71.7
     - 0
     - +8.4
     - 0
     - 0
     - die 102,060
     - 24,295 placed
   * - R9
     - 4f0954d
     - both
     - mutants checks only, with the bench run reset_packet_cut
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - top 26 of 30 and 18 of 20 caught, tile 27 of 30 and 15 of 20
   * - R10
     - cfbb8e3
     - dmac_top
     - trial grids on the routed top, power and drop checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - drop 1.53% VDD and 1.60% VSS on the adopted grid
   * - R11
     - be3b243
     - dmac_tile
     - make signoff from a clean checkout, SIGNOFF PASS
     - +33.7
     - 0
     - +7.1
     - 0
     - 0
     - die 13,395
     - 21,203 placed
   * - R11
     - be3b243
     - dmac_top
     - make signoff from a clean checkout, SIGNOFF PASS
     - +59.6
     - 0
     - +7.9
     - 0
     - 0
     - die 127,577 (bounding box)
     - 23,431 placed
   * - R12
     - be3b243
     - both
     - release bars after R11, SIGNOFF PASS at both levels
     - +33.7 tile, +59.6 top
     - 0
     - +7.1 tile, +7.9 top
     - 0
     - 0
     - as R11
     - as R11
   * - R13
     - ca209dd
     - both
     - sign-off of the release 1.1 configurations in the working build,
       SIGNOFF PASS at both levels, figures recorded
     - +27.1 tile, +59.6 top
     - 0
     - +6.4 tile, +7.9 top
     - 0
     - 0
     - as R14
     - as R14
   * - R14
     - 46b550c
     - dmac_tile
     - make signoff from a clean checkout, ECO of release 1.1, SIGNOFF PASS
     - +27.1
     - 0
     - +6.4
     - 0
     - 0
     - die 13,395
     - 21,589 placed (447 added, 61 removed by the ECO)
   * - R14
     - 46b550c
     - dmac_top
     - make signoff from a clean checkout, release 1.0's top with the ECO's
       tile, SIGNOFF PASS
     - +59.6
     - 0
     - +7.9
     - 0
     - 0
     - die 127,577 (bounding box)
     - 23,431 placed
   * - R15
     - 46b550c
     - both
     - release bars after R14, SIGNOFF PASS at both levels
     - +27.1 tile, +59.6 top
     - 0
     - +6.4 tile, +7.9 top
     - 0
     - 0
     - as R14
     - as R14
   * - R16
     - 94b734c
     - both
     - make signoff from a clean checkout after the records of release 1.1,
       SIGNOFF PASS at both levels, figures as R14
     - +27.1 tile, +59.6 top
     - 0
     - +6.4 tile, +7.9 top
     - 0
     - 0
     - as R14
     - as R14
   * - R17
     - fd2f605
     - both
     - survivor of the readout's stage 3 clock gate traced on release 1.1
       in simulation, shows at no port
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R18
     - 468bacb
     - both
     - release 1.1's final layouts (R16) timed at 833 ps
     - -48.9 tile, -16.4 top
     - not read
     - +6.4 tile, +7.9 top
     - 0
     - 0
     - as R14
     - as R14
   * - R19
     - before 468bacb, without the pin file
     - dmac_tile
     - 1.2 GHz grade: synthesis for 833 ps, LVT scan flops, pins placed by
       the router, SIGNOFF FAIL on the bench's short_frames
     - +31.4
     - 0
     - +8.9
     - 0
     - 0
     - die 13,395
     - 21,757 in the final layout
   * - R20
     - 468bacb
     - dmac_tile
     - 1.2 GHz grade with the released pins, SIGNOFF OPEN
     - +27.9
     - 0
     - +9.3
     - 0
     - 0
     - die 13,395
     - 21,204 in the final layout
   * - R20
     - 468bacb
     - dmac_top
     - 1.2 GHz grade on R20's tile, all but levels passed or open
     - +59.0
     - 0
     - +9.2
     - 0
     - 0
     - die 127,577 (bounding box)
     - 24,231 in the final layout
   * - R21
     - 1a41f25
     - both
     - make signoff from a clean checkout: release 1.1 SIGNOFF PASS at
       both levels with R14's figures, the 1.2 GHz grade SIGNOFF OPEN at
       both levels on the bench item of ``tb/pending``
     - +27.9 tile, +59.0 top (grade)
     - 0
     - +9.3 tile, +9.2 top (grade)
     - 0
     - 0
     - as R20
     - as R20
   * - R22
     - 1a41f25
     - both
     - release bars after R21: release 1.1 SIGNOFF PASS at both levels,
       the grade SIGNOFF FAIL on the same open items
     - as R21
     - 0
     - as R21
     - 0
     - 0
     - as R21
     - as R21
   * - R23
     - a4e66ef
     - both
     - make signoff from a clean checkout: bench at the run's core period,
       rail blockage in the grade's tile; every configuration SIGNOFF FAIL
       on the lock, the grade's top also on electrical (``m_axis_tready``
       unbuffered), grade flat timing -1.6 ps at SS
     - +25.9 tile, +31.6 top (grade)
     - 0
     - +8.7 tile, +8.2 top (grade)
     - 0
     - 0
     - as R20
     - tile 21,335, top 24,192 in the final layout (grade)
   * - R24
     - dcda51d
     - both
     - make signoff from a clean checkout after the grade top's fix:
       every configuration SIGNOFF FAIL on the lock alone (the tops'
       levels with it), every project check passed
     - +25.9 tile, +25.2 top (grade)
     - 0
     - +8.7 tile, +9.7 top (grade)
     - 0
     - 0
     - as R20
     - tile 21,335, top 23,911 in the final layout (grade)
   * - R25
     - 4a62e84
     - both
     - make signoff from a clean checkout, release 1.1's bench patch back to
       the locked copy: release 1.1 SIGNOFF PASS at both levels; the grade
       SIGNOFF FAIL on the record item (a conflict figure that the locked
       bench does not measure), with short_frames, coverage and mutants
       open; final DEFs equal R24's
     - as R24
     - 0
     - as R24
     - 0
     - 0
     - as R20
     - as R24
   * - R26
     - a8a4113
     - both
     - make signoff from a clean checkout after the record's fix: release
       1.1 SIGNOFF PASS at both levels; the grade SIGNOFF OPEN at both
       levels on short_frames and the checks that stop at it (the top's
       levels with it); every project check passed; final DEFs equal R24's
     - as R24
     - 0
     - as R24
     - 0
     - 0
     - as R20
     - as R24
   * - R27
     - fd8cd4d
     - both
     - make signoff from a clean checkout with the reference copy of the
       bench taken: SIGNOFF PASS at all four configurations (release 1.1
       and the grade, both levels), every project check passed; the
       grade top rebuilt with its output stream's margin measured on the
       tree (13 ps); every other final DEF equal to R26's
     - +25.9 tile, +35.8 top (grade)
     - 0
     - +8.7 tile, +8.9 top (grade)
     - 0
     - 0
     - as R20
     - tile 21,335, top 23,981 in the final layout (grade)
   * - R28
     - fd8cd4d
     - both
     - make release in R27's checkout: SIGNOFF PASS with the release
       bars at all four configurations
     - as R27
     - 0
     - as R27
     - 0
     - 0
     - as R20
     - as R27
   * - R29
     - 38254e5, before it (grid over the placed logic)
     - both
     - the grade with spare clusters, in the working build folder: the
       top's final layout fails the reach on three route-stage buffers
       26.95 to 34.34 um from a cluster
     - flow's estimate +15.8 tile, +6.0 top
     - 0
     - flow's estimate +9.2 tile, +9.3 top
     - 0
     - not run
     - as R20
     - tile 20 clusters, top 40
   * - R30
     - 38254e5
     - both
     - the grid over every row, spare registers among the tree's sinks:
       every spare check passes; tile SIGNOFF PASS; top fails only the
       record, and the tree stretched to the spares (top mean arrival
       448.3 ps at the tree stage)
     - +40.3 tile, +29.5 top
     - 0
     - +7.3 tile, +5.5 top
     - 0
     - 0
     - as R20
     - tile 21,893, top 23,839 with 21 and 56 clusters
   * - R31
     - 78e089c
     - both
     - spare registers hung on the built tree: every project check
       passes; tile SIGNOFF PASS; top fails only the record against
       release 2.0's figures, whose rows then took R31's (20f3937)
     - +29.7 tile, +47.1 top
     - 0
     - +8.4 tile, +4.3 top
     - 0
     - 0
     - as R20
     - tile 21,802, top 25,249 with the spares
   * - R32
     - 20f3937
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at all four configurations
       (release 1.1 and the grade, both levels), every project check
       passed, the spare cells' checks and faults included; the grade's
       final DEFs equal R31's, every other final DEF R27's
     - +29.7 tile, +47.1 top (grade)
     - 0
     - +8.4 tile, +4.3 top (grade)
     - 0
     - 0
     - as R20
     - tile 21,802, top 25,249 with the spares (grade)
   * - R33
     - 20f3937
     - both
     - make release in R32's checkout: SIGNOFF PASS with the release
       bars at all four configurations
     - as R32
     - 0
     - as R32
     - 0
     - 0
     - as R20
     - as R32
   * - R34
     - 20f3937 (R32's layouts)
     - both
     - trace of release 2.1: flops by threshold voltage after each stage
       and the placement, tree and route stages replayed command by
       command; every sink's clock arrival at each corner
     - as R32
     - 0
     - as R32
     - 0
     - 0
     - as R20
     - as R32
   * - R35
     - working folder, first mapping
     - dmac_top
     - metal-only ECO of release 2.2 to its final layout: the index's
       term four gates ahead of the mode registers
     - -5.5 into ``u_parser.mode[0]``
     - -5.5
     - +4.0 (the stage's own report)
     - 0
     - 0
     - as R20
     - 25,249, 7 spares in use
   * - R36
     - 10025c9 (working folder)
     - dmac_top
     - metal-only ECO of release 2.2 with the committed mapping, and the
       sign-off of dmac_top_1200_eco: every item passed but the record,
       which had no row yet
     - +47.2 (the changed paths +98.2 and +137.9)
     - 0
     - +4.3
     - 0
     - 0
     - as R20
     - 25,249, 7 spares in use
   * - R37
     - 10025c9
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at all five
       configurations (release 1.1, the grade at both levels and release
       2.2's top), every project check passed; the final DEFs of releases
       1.0, 1.1 and 2.1 equal R32's, release 2.2's R36's
     - +29.7 tile, +47.1 top (2.1), +47.2 top (2.2)
     - 0
     - +8.4 tile, +4.3 top (2.1), +4.3 top (2.2)
     - 0
     - 0
     - as R20
     - tile 21,802, top 25,249 (2.1 and 2.2)
   * - R38
     - 384b4b3 (R37's build)
     - both
     - make release in R37's checkout: SIGNOFF PASS with the release bars
       at all five configurations (a first try with five runs at once ran
       out of memory)
     - as R37
     - 0
     - as R37
     - 0
     - 0
     - as R20
     - as R37
   * - R39
     - 46b550c
     - both
     - release 1.1 rebuilt from its release commit: make signoff, final DEFs equal R14's, power equal to R14's (tile 34.190 mW, top 163.648 mW); the lock fails, since the reference copy now holds release 2.2's bench, and the top's run was started by hand
     - as R14
     - 0
     - as R14
     - 0
     - 0
     - as R14
     - as R14
   * - R40
     - c57b6f0 (working folder)
     - both
     - release 2.2's RTL in release 3.0's flow to final, power at the tree stage and final: tile logic 10.410 mW, top own logic 9.163 mW (sign-off power only)
     - +31.3 tile, +20.4 top (the flow's reports)
     - 0
     - +8.6 tile, +8.0 top
     - 0
     - not run
     - not recorded
     - not recorded
   * - R41
     - ac9d771 (clone)
     - dmac_top
     - the top's 25 clock gates, to the tree stage on R40's tile: own logic 9.178 to 7.359 mW after the tree
     - not recorded
     - 0
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - R42
     - 3cc1f1f (clone)
     - dmac_tile
     - the bank's entries in place, to the tree stage: logic 10.495 to 9.557 mW after the tree
     - not recorded
     - 0
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - R43
     - c57b6f0 with the spare changes (scratch folder)
     - both
     - spare registers on leaves or BUFx2 chains and the grid without empty rows, to final at 4 threads: tile logic 10.410 to 10.151 mW, top own logic 9.163 to 8.402 mW (sign-off power only)
     - +37.6 tile, +57.4 top
     - 0
     - +9.5 tile, +8.1 top
     - 0
     - not run
     - not recorded
     - not recorded
   * - R44
     - the tree settings on one RTL snapshot (scratch folder)
     - both
     - the clock trees: tile 33.086 to 32.564 mW, clock network 2.298 to 1.926 mW (sign-off power only)
     - +19.5 tile, +58.0 top
     - 0
     - +10.0 tile, +3.8 top
     - 0
     - not run
     - not recorded
     - not recorded
   * - R45
     - 6d17cee
     - both
     - make signoff from a clean clone: tile 32.671 mW fails its goal of 32.6 mW and the record (no row), the top 156.03 mW fails levels (the tile's) and the record, every other item passed; the project's floorplan check found a spare chain buffer out of reach, fixed in 2fdc879
     - +28.6 tile, +67.8 top
     - 0
     - +6.4 tile, +9.2 top
     - 0
     - 0
     - 3,093 tile, 3,360 top (cells)
     - 18,688 tile, 21,065 top
   * - R46
     - b771e39
     - both
     - make signoff from a clean clone: every sign-off item passed but the record (no row yet) and the top's levels (the tile's verdict); tile 32.491 mW, top 155.434 mW, own logic 6.452 mW; every project check passed
     - +41.6 tile, +57.1 top
     - 0
     - +6.9 tile, +8.0 top
     - 0
     - 0
     - 3,216 tile, 3,325 top (cells)
     - 20,257 tile, 20,538 top
   * - R47
     - 316665c (R46's build)
     - both
     - make signoff in R46's checkout with the record's rows: tile SIGNOFF PASS, top SIGNOFF PASS; the stages were rebuilt at 8 threads after a picture run at 4 threads had rebuilt them, and equal R46's figures
     - as R46
     - 0
     - as R46
     - 0
     - 0
     - as R46
     - as R46
   * - R48
     - 61e6792
     - both
     - make signoff from a clean clone on this machine: tile SIGNOFF PASS, top SIGNOFF PASS, figures equal R46's; on its final layouts the flat run's new macro derate check failed with the tiles' eight weight SRAMs at 0.95/1.05, and passed with every macro view derated
     - +41.6 tile, +57.1 top
     - 0
     - +6.9 tile, +8.0 top
     - 0
     - 0
     - 3,216 tile, 3,325 top (cells)
     - 20,257 tile, 20,538 top
   * - R49
     - 6e7ed0f
     - both
     - make signoff from a clean clone with every macro view derated in the flat run: tile SIGNOFF PASS, top SIGNOFF PASS, figures equal R48's, final DEFs byte-equal; flat setup +36.7 ps at SS, hold +7.3 ps at FF, 66 of 66 macros at the derate; every project check passed
     - +41.6 tile, +57.1 top
     - 0
     - +6.9 tile, +8.0 top
     - 0
     - 0
     - 3,216 tile, 3,325 top (cells)
     - 20,257 tile, 20,538 top
   * - R50
     - 6e7ed0f (R49's build)
     - both
     - make release in R49's checkout: SIGNOFF PASS with the release bars at dmac_tile_lp and dmac_top_lp, figures equal R49's
     - as R49
     - 0
     - as R49
     - 0
     - 0
     - as R49
     - as R49

Each run that decided something has a record of its own under the run's
name. Flat timing across both levels at R4 is in the record of R4, section
Flat timing across both levels. R13 and R14 share one record, as do R19
and R20, R21 and R22, R23 and R24, R25 and R26, and R27 and R28, R29 to
R33 share one, and so do R34 to R38, R39 and R40, R41 to R47, and R48
to R50. Cell counts of the routed stages exclude fill.
