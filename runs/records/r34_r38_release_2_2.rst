R34 to R38: release 2.2, an overlong frame dropped, metal only
===============================================================

Release 2.2 is release 2.1 (commit 20f3937, runs R32 and R33) with the
parser's fix for an overlong data frame made in the top's metal and vias
alone, with the top's spare cells (specification, section Release 2.2;
Interface, section Overlong data frames). Release 2.1's tile is used
unchanged. This record covers the trace of two findings on release 2.1's
layouts (R34), two builds of the ECO in the working build folder (R35,
R36, each well under a minute), the clean run that signed 2.2 off (R37)
and the release run (R38).

.. image:: ../img/dmac_top_2_2_eco.png
   :alt: release 2.2's top, the spares in use and the change's wire marked

.. image:: ../img/dmac_top_2_2_eco_zoom.png
   :alt: the change's area, with both clusters magnified

The pictures come from ``make eco22-pictures`` on R36's layout, whose
final DEF equals R37's. Spares in use are yellow, unused clusters dim red,
new wire of the made and rerouted nets green, the tapped nets' new
branches magenta and their kept wire dim purple, the two ``mode``
registers white. Wires are drawn 0.9 um wider on each side in the whole
die's picture.

Builds
------

R34: trace of release 2.1's layouts (the grade's databases as rebuilt,
which equal R32's). Flops counted by threshold voltage after each stage,
and the placement, tree and route stages replayed one command at a time at
4 threads (the replays gave R32's counts and slacks): the first
timing-driven global placement of the placement stage sizes every cell for
setup and treats the threshold voltage as a size, and turns 3,743 of the
tile's 4,109 LVT flops to RVT there; with ``-skip_vt_swap`` on that repair
no flop is swapped. The views' least ``clk`` insertion is a spare
register's at both levels. Both findings are written into the
specification (section Release 2.1, Spare cells, The kit) and the
integration notes (section Release 2.1, spare cells).

R35: first mapping. The index's all-ones term was built ahead of the
payload-pop term, so the NAND of index bits 8 to 0 (arriving at 953 ps at
SS) went through four spare gates (NOR2, NAND2, NOR2 driving both
clusters, AOI22, then INV) to the ``mode`` registers. Setup into
``mode[0]`` missed by 5.5 ps at SS, because that register's clock comes
at 337.4 ps against the index registers' 402.9 ps. Every routing, wiring
and antenna check of the stage passed.

R36: the mapping as committed (``eco/release_2_2_change.txt``, written
again by ``eco/choose_spares.tcl`` into ``eco/release_2_2.map``). The late
NAND enters the last gate of each bit, an OAI22, directly: ``mode[i]`` D
= OAI22(~next[i], TIELO, ~(payload pop & index[9]), NAND(index[8:0])). The
ECO stage (start, route, splice, final) took 32 s. A first splice that
wrote back every path of a tapped net that the route's entry did not hold
word for word gave two overlaps and two wiring faults on ``_08395_``, where
the router had re-split a segment at the new junction; the splice now
compares geometry, and the final check found 0 markers, 0 wiring faults
and 0 antenna violations on the whole top. ``signoff run
signoff/dmac_top_1200_eco.toml`` in the working folder passed every item
but the record, which had no row yet; its figures went into
``runs/signoff.csv`` (commit 10025c9).

The change
----------

.. list-table::
   :header-rows: 1

   * - cluster
     - role used
     - function in the change
   * - ``spare_51`` (17.7 um from the touched cells' centre)
     - ``nand2_0``, ``nor2_0``, ``nand2_1``, ``inv_0``, ``oai22``
     - payload pop of a data beat at ``index[9]``, and ``mode[0]``
   * - ``spare_14`` (18.6 um)
     - ``inv_0``, ``oai22``
     - ``mode[1]``

The spares left at the top are 54 whole clusters (721 cells of the kit
and 112 clock buffers, 833 cells with the unused cells of the two clusters
in use); the tile's 21 clusters are all left.

Nets touched: 17 (the sign-off's nets_rerouted, goal at most 60).

- Routed anew, having lost a pin: ``_14583_`` and ``_14587_`` (each
  ``mode`` register's old next state, now into the cluster's INV), and the
  tie nets ``spare_51_hi``, ``spare_51_lo``, ``spare_14_lo``.
- Made: ``eco_payload_n``, ``eco_payload_pop``, ``eco_payload_pop_high_n``,
  ``eco_mode_next_0_n``, ``eco_mode_next_0``, ``eco_mode_next_1_n``,
  ``eco_mode_next_1``.
- Tapped, keeping their wiring: ``_08395_``, ``_08399_``, ``_08406_``,
  ``_09985_``, ``net9977``. The router dropped one patch of ``net9977``
  beside a new via, which the splice put back.

Layers changed, as paths added or removed by the splice: V1 41, M2 65,
V2 54, M3 50, V3 29, M4 21, V4 12, M5 6. M1 and everything from V5 up are
unchanged, so the masks to cut again are V1 to V4 and M2 to M5, eight in
all. The sign-off's frozen check found 0 changes on V5, M6, V6, M7, V7, M8,
V8 and M9 and in the base layers, placement, clock tree, ports, pins, pin
order and outline.

The changed paths, one corner a session with the layout's parasitics
(``eco/changed_paths.tcl`` in the ECO's final stage, R36, and the same in
R37):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS
     - hold FF
     - release 2.1, setup SS / hold FF
   * - ``u_parser.mode[0]`` D
     - +98.2 ps
     - +78.8 ps
     - +285.7 / +49.8 ps
   * - ``u_parser.mode[1]`` D
     - +137.9 ps
     - +81.1 ps
     - +285.7 / +52.7 ps

Setup into ``mode[0]`` lost 187.5 ps, since its path now starts at the
index registers and runs through the index's increment logic, one OAI22
and about 35 um of wire to and from ``spare_51``; it stays far from the
top's worst path (+47.2 ps). Hold gained, since the old next state now
passes an INV and an OAI22.

Against R32
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R32)
     - release 2.2 (R37, equal to R36)
   * - setup SS / TT / FF
     - +47.1 / +121.9 / +159.9 ps
     - +47.2 / +121.9 / +159.9 ps
   * - hold FF / TT / SS
     - +4.3 / +10.1 / +18.8 ps
     - +4.3 / +10.2 / +18.8 ps
   * - flat timing, setup SS (inside a tile, across tiles, output stream)
     - +24.6 (+24.6, +117.6, +57.4) ps
     - +24.6 (+24.6, +117.6, +57.4) ps
   * - flat timing, hold FF
     - +4.0 ps
     - +4.0 ps
   * - static drop VDD / VSS
     - 1.70% / 1.78%
     - 1.70% / 1.78%
   * - power, workload at TT
     - 182.4 mW
     - 182.4 mW
   * - cells, design / with spares
     - 24,409 / 25,249
     - 24,416 / 25,249
   * - spare cells
     - 840
     - 833 left, 7 used
   * - wire
     - 285,720 um
     - 285,916 um
   * - synthesized cells (sign-off's count)
     - 13,791
     - 13,794 (the patched RTL alone)
   * - mutants, all / control
     - 26 of 30 (2 proved equivalent) / 18 of 20
     - 26 of 30 (2 proved equivalent) / 18 of 20
   * - coverage, lines / branches
     - 613 of 613 / 262 of 262
     - 615 of 615 / 263 of 263

No figure of the block moved by more than 5 ps or 0.05 points of drop; the
top's worst setup gained 0.1 ps and its worst hold lost 0.04 ps, on paths
whose nets lie beside the new wire. The changed paths moved as above.

The clean run
-------------

We cloned main at commit 10025c9 into a new checkout with an empty build
folder and ran ``make signoff`` (run R37, 4,715 s, rc 0), then ``make
release`` in the same checkout (run R38). Release 2.2 is commit 10025c9.

- SIGNOFF PASS at ``dmac_tile_eco`` (30 passed), ``dmac_top_eco`` (30),
  ``dmac_tile_1200`` (29), ``dmac_top_1200`` (30) and
  ``dmac_top_1200_eco`` (31, frozen included; goals cells_added,
  cells_removed, cells_resized and cells_moved 0, nets_rerouted 17). The
  excerpt of release 2.2's report is in
  ``runs/signoff/dmac_top_1200_eco_release_2_2.txt``.
- Every project check passed on each set of final layouts, those of
  releases 1.1 and 2.1 as in R32, and for release 2.2: the overlong run on
  both releases' RTL and the period refusal, the start's checksum against
  R32 and its refusal of an altered copy, the mapping written again from
  the change and release 2.1's layout and equal to the committed one, the
  cell list with the mapping, the floorplan check of both final layouts
  with the mapping (23 checks at the top) and its two faults, scan shift
  through every chain, four-state on the final netlists, flat timing, port
  timing, and the top's views (``build/grade_1200_eco/views``).
- The final DEFs of release 1.0 at both levels, of release 1.1's tile and
  top and of release 2.1's tile and top equal R32's byte for byte, and
  release 2.2's equals R36's.
- R38, ``make release`` in the same checkout. The first try, at
  10025c9, started all five release runs at once; with three tops running
  the kernel killed the run of ``dmac_top_1200_eco`` for memory (12.5 GB
  resident), and we stopped that try. Commit 384b4b3 has ``make release``
  run at most two tops at a time and changes nothing that ``make signoff``
  builds or reads. The checkout was brought to it and ``make release`` ran
  again (6,438 s, rc 0): SIGNOFF PASS with the release bars at all five
  configurations, the figures equal to R37's.
- CI (``.ci/run`` on a clean clone beside the sign-off's reference copies,
  empty HOME, at 384b4b3): 30 passed, 0 failed, 1,158 s; the lock item
  passed in every sign-off step.

Checks, and what was not checked
--------------------------------

- ``make eco22-bench``: overlong passes on release 2.2's RTL and fails on
  release 2.1's (``BENCH FAIL readout 1 beat 0 (position 0, tile 0):
  expected 1000000000000400, seen 2500000000000000``, beat 1,024 taken as
  channel 0), and the 909 ps cases are refused at 833 ps. On release
  2.1's RTL with 2.2's bench, short_frames fails too, because its
  1,030-beat frame now has a dropped tail; the other runs pass there.
- The sign-off's bench runs rounding_overlong (rounding, then overlong in
  the same case) in place of rounding, as its twelfth run; it fails on
  release 2.1's RTL at readout 33, the overlong part's second readout.
- Weaknesses of the overlong run: the core reset inside a tail cannot tell
  release 2.1 from 2.2, because the clear wipes what either did, so it
  shows only that 2.2 recovers; that each reset falls inside the tail
  rests on margins in the stimulus, not on a check; the rate at which tail
  beats are read, whether they take credits, and configuration packets
  longer than 1,024 beats are not checked; after the threshold write that
  follows the 1,100-beat tail, the higher thresholds could hide a stored
  value changed by that tail.
- The mapping is chosen by distance to the touched cells' centre, not by
  timing; R35's miss was found by the stage's own timing and mended by
  restructuring, not by another cluster.
