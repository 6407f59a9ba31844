R29 to R33: release 2.1, spare cells in the grade
=================================================

Release 2.1 is release 2.0 (commit fd8cd4d) laid out anew at both levels
with spare cells in its base layers, so that a fix after tape-out can be
made in the metal and via layers alone. The RTL, bench, constraints,
locked limits and targets are release 2.0's, and nothing in ``tb/`` or
``eco/`` changed. The plan, the kit, the grid and the spare registers'
clock are in the specification, section Release 2.1, Spare cells. This
record covers three builds of the grade in the working build folder
(R29 to R31, 8 threads, ``make grade-dmac_top-final``, each a few minutes
on this machine), the clean run that signed 2.1 off (R32) and the release
run (R33).

.. image:: ../img/dmac_tile_2_1_spares.png
   :alt: placed grade tile, spare cells in red (drawn 2 um larger than they are)

.. image:: ../img/dmac_top_2_1_spares.png
   :alt: placed grade top, spare cells in red (drawn 2 um larger than they are)

The pictures come from ``make grade-spare-pictures`` on R31's placed
layouts, which equal R32's. Cells are grey, macros and tiles blue, and
each spare cell is drawn in red, 2 um larger on every side, so that a
cluster of 2.6 by 0.5 um shows at the scale of the die.

Builds
------

R29: clusters over the placed logic. The first grid took as samples the
cells that placement had left, so clusters stood only where there was
logic: 20 in the tile (260 cells) and 40 at the top (520). The floorplan
check passed on the tile's final layout, but on the top's, three
buffers that the route stage's repair put on long nets stood 26.95,
27.84 and 34.34 um from a cluster (``load_slew7478`` at 103.55,
276.88 um in the empty rows north of ``u_tile0``, and two in the strip
north of ``u_tile3``). The reach therefore has to hold over every row,
not over the logic that placement leaves.

R30: the grid over every row. Samples every micron along each row's
centre line gave 21 clusters in the tile (273 cells) and 56 at the top
(728), and every check of the floorplan passed on both placed and final
layouts: every cell, fill and taps included, within 25 um of a cluster,
26.5 um in the tile's pin-edge band (worst 24.49 and 25.65 um in the tile,
23.57 um at the top). The tile gave SIGNOFF PASS with setup +40.3 ps and
hold +7.3 ps. The top failed only the record (wire length 270,496 um
against 265,015 recorded), but its setup at SS had fallen from R27's
+35.8 ps to +29.5 ps, on the input ``m_axis_tready`` into the readout.

The cause was the spare registers among the tree builder's sinks. An input
budget counts from the mean clock arrival of the registers, and at the tree
stage that mean had risen from R27's 391.4 ps to 448.3 ps, the tiles' clock
pins from 198 to 208 ps to 244 to 252 ps. The same placement with the
spare registers taken off the clock before the tree (a scratch run of the
tree stage) gave 397.6 ps and 190 to 205 ps, so the spare registers in the
empty rows stretched the whole tree. The top's clock insertion in its
timing view rose from 334 to 376 ps (R27) to 354 to 400 ps.

R31: spare registers hung on the built tree. The tree stage now takes the
spare registers off the clock net before the tree and hangs each one on
the built tree with two buffers, on the ungated leaf that brings it
nearest the design registers' mean arrival (specification, section Clock
of the spare registers). Three scratch builds came first. One buffer
beside the nearest ungated register left a tile spare 92 um away at
302 ps, where the tile's registers reach 230 ps; one buffer beside the
nearest ungated sink gave the tile's spares 64 to 254 ps and its timing
view an insertion of 86 to 213 ps (R27: 161 to 188 ps); and taps on the
leaf nearest the mean, trunk nets included, delayed every register below
them (top mean 418.9 ps). With two buffers on leaves only, the top's mean
at the tree stage is 392.7 ps and the output stream margin 14 ps (R27:
391.4 ps and 13 ps). The tile's spares arrive 9 to 28 ps before its mean,
since its ungated leaves come before the clock gates, and the top's from
54 ps before to 43 ps after. After routing, at SS, the tile's spare
registers' clock pins lie between 181.8 and 195.6 ps and the top's
between 295.8 and 381.5 ps, inside the spread of the design's own clock
pins of ``clk`` (94.1 to 223.4 ps in the tile, clock gates included, and
293.0 to 408.9 ps at the top). A net named like its
buffer (``clock_spare_NN_reg``) stopped the sign-off's gate-level
flattening once, and the net is now ``clock_spare_NN_reg_net``.

R31's sign-off of both grade configurations gave the figures that
``runs/signoff.csv`` now holds for them; R32 reproduces R31's layouts.

The clean run
-------------

We cloned main at commit 20f3937 into a new checkout with an empty
build folder and ran ``make signoff`` (run R32, 2,969 s, rc 0), then
``make release`` in the same checkout (run R33). Release 2.1 is commit
20f3937.

- SIGNOFF PASS at ``dmac_tile_eco`` (30 passed), ``dmac_top_eco`` (30),
  ``dmac_tile_1200`` (29) and ``dmac_top_1200`` (30). Excerpts of the
  grade's two reports are in ``runs/signoff/dmac_tile_1200_release_2_1.txt``
  and ``dmac_top_1200_release_2_1.txt``.
- Every project check passed on both sets of final layouts: for release
  1.1 the readout's unit bench, the abstract comparison refusing a moved
  pin, the floorplan checks and the top's faults, scan shift, four-state,
  flat timing, SRAM view timing and the views; for the grade the bench at
  833 ps with its three refused inputs, the floorplan check of the placed
  tile, the placed top and both final layouts with every spare check, the
  three spare faults, drop-in, scan shift through every chain of both
  levels, four-state on the final netlists, flat timing, port timing,
  SRAM view timing, the cell list of both final layouts, equivalence of
  the final tile with the RTL, and the views.
- The final DEFs of release 1.0 at both levels and of release 1.1's tile
  and top equal R27's byte for byte, and the grade's equal R31's, as do
  its sign-off figures and views.
- R33, ``make release`` in the same checkout (3,144 s, rc 0): SIGNOFF PASS
  with the release bars at all four configurations, the grade's figures
  equal to R32's.

Against R27
-----------

Every signed-off figure of the grade, release 2.0 (R27) against release
2.1 (R32). Setup and hold are the worst of the register and port checks
at each corner, in mode func.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, R27
     - tile, R32
     - top, R27
     - top, R32
   * - setup SS / TT / FF (ps)
     - +25.9 / +148.0 / +185.7
     - +29.7 / +149.8 / +188.3
     - +35.8 / +125.1 / +168.5
     - +47.1 / +121.9 / +159.9
   * - hold FF / TT / SS (ps)
     - +8.7 / +18.2 / +33.3
     - +8.4 / +17.9 / +32.8
     - +8.9 / +14.1 / +23.1
     - +4.3 / +10.1 / +18.8
   * - drop VDD / VSS
     - 0.54% / 0.51%
     - 0.49% / 0.51%
     - 1.68% / 1.75%
     - 1.70% / 1.78%
   * - power, workload at TT
     - 37.41 mW
     - 37.84 mW
     - 179.1 mW
     - 182.4 mW
   * - cells in the final layout, design / with spares
     - 21,335
     - 21,487 / 21,802
     - 23,981
     - 24,409 / 25,249
   * - LVT share, design / with spares
     - 19.6%
     - 18.4% / 18.4%
     - 8.5%
     - 7.7% / 7.9%
   * - SLVT share, design / with spares
     - 4.4%
     - 4.4% / 4.4%
     - 9.3%
     - 9.8% / 9.5%
   * - wire length
     - 186,214 um
     - 189,592 um
     - 265,015 um
     - 285,720 um
   * - longest chain (shift cycles)
     - 2,055
     - 2,065
     - 1,402 of the top's own, 2,055 through the tiles
     - 1,428 of the top's own, 2,065 through the tiles

Flat timing (``make grade-flat-timing``), R27 against R32: setup at SS
+21.1 ps against +24.6 ps, both inside a tile; across tiles +109.1 ps
against +117.6 ps; output stream +55.6 ps against +57.4 ps; hold at FF
+8.8 ps against +4.0 ps.

What moved by more than 5 ps or 0.05 points, and why:

- Top setup at FF, +168.5 to +159.9 ps, and at TT, +125.1 to +121.9 ps.
  Both are the input ``m_axis_tready`` into the readout's output
  registers, the class that binds at SS too, where it gained 11.3 ps.
  Repair works at SS; the fast and typical corners follow from it and
  keep over 120 ps. The spares move this class only through the tree and
  the placement around the readout, and no new place was tried for a
  corner with 160 ps to spare.
- No other timing figure moved by more than 5 ps, and no drop by more
  than 0.05 points. The top's hold at FF (+8.9 to +4.3 ps) and the flat
  hold at FF (+8.8 to +4.0 ps) stay on the stream inputs of ``isp_clk``
  (``s_axis_tdata[62]`` into ``u_stream_in.input_data[62]``, in R27
  ``s_axis_tvalid`` into ``u_stream_in.input_valid``), a domain with no
  spare cells. After the route stage's repair the global routes gave a
  worst hold of +10.0 ps (R27 +9.5 ps), and the detailed routes left this
  path at +4.3 ps (R27's at +8.9 ps).

The top's wire grew by 20,705 um (7.8%). The spare registers' clock
branches are 10,769 um of it, the tie nets 281 um, and the rest is the chains
through the spare registers and the placement that changed around the
clusters. The tile's grew by 3,378 um, of which 1,888 um are its 21
branches.

Spares per level
----------------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - kit cells
     - clock buffers
     - area of the kit
     - share of the level's cells
     - reach measured
   * - ``dmac_tile``
     - 21 (6 for the pin-edge band, 13 on grid points, 2 for holes)
     - 273
     - 42
     - 30.01 um2
     - 1.25% of 21,802
     - 24.49 um (limit 25), 25.65 um in the band (limit 26.5)
   * - ``dmac_top``
     - 56 (51 on grid points, 5 for holes)
     - 728
     - 112
     - 80.02 um2
     - 2.88% of 25,249
     - 23.57 um (limit 25), 40,379 cells in the channels excepted

The reach is measured by the floorplan check on the final layouts, from
every cell's centre (fill and taps included) to the nearest cluster's
outline. The check and its faults, on R32's layouts:

.. code-block:: text

   tile, placed:
   PASS spare_clusters: 21 clusters of 21 listed, 273 cells, 30.01 um2, 1.44% of the level's 18922 logic cells; 0 faults: 
   PASS spare_kits: 21 clusters, each with 13 fixed cells of the kit in two abutting rows; 0 faults: 
   PASS spare_reach: 20956 cells within 25.0 um of 21 clusters, worst 24.49 um at PHY_EDGE_ROW_231_4_Left_1422 (86.45, 63.59) to spare_02, 954 in the ...
   PASS spare_keepouts: 21 clusters against 14 macro halos of 1.0 um, 5 placement blockages, 0 channels and 1 pin-edge bands of 8.0 um; 0 faults: 
   PASS spare_ties: 441 gate inputs of 21 clusters, each on its own cluster's tie net; 0 faults: 
   PASS spare_outputs: 252 gate and tie outputs of 21 clusters open but for their own cluster's inputs; 0 faults: 
   PASS spare_dont_touch: 294 gates, ties and tie nets dont_touch, the registers not; 0 faults: 
   PASS spare_registers: 21 registers with D on their TIELO, SE on scan_en, clocked from clk and on the whole chains {0 1} of clk; 0 faults: 
   top, placed:
   PASS spare_clusters: 56 clusters of 56 listed, 728 cells, 80.02 um2, 4.11% of the level's 17702 logic cells; 0 faults: 
   PASS spare_kits: 56 clusters, each with 13 fixed cells of the kit in two abutting rows; 0 faults: 
   PASS spare_reach: 21413 cells within 25.0 um of 56 clusters, worst 23.35 um at _20477_ (236.30, 132.17) to spare_15; 1050 in channels excepted; 0 o...
   PASS spare_keepouts: 56 clusters against 14 macro halos of 1.0 um, 2 placement blockages, 3 channels and 0 pin-edge bands of 0.0 um; 0 faults: 
   PASS spare_ties: 1176 gate inputs of 56 clusters, each on its own cluster's tie net; 0 faults: 
   PASS spare_outputs: 672 gate and tie outputs of 56 clusters open but for their own cluster's inputs; 0 faults: 
   PASS spare_dont_touch: 784 gates, ties and tie nets dont_touch, the registers not; 0 faults: 
   PASS spare_registers: 56 registers with D on their TIELO, SE on scan_en, clocked from clk and on the whole chains {8 9 10} of clk; 0 faults: 
   tile, final:
   PASS spare_clusters: 21 clusters of 21 listed, 273 cells, 30.01 um2, 1.27% of the level's 21529 logic cells; 0 faults: 
   PASS spare_kits: 21 clusters, each with 13 fixed cells of the kit in two abutting rows; 0 faults: 
   PASS spare_reach: 186859 cells within 25.0 um of 21 clusters, worst 24.49 um at PHY_EDGE_ROW_231_4_Left_1422 (86.45, 63.59) to spare_02, 31470 in t...
   PASS spare_keepouts: 21 clusters against 14 macro halos of 1.0 um, 5 placement blockages, 0 channels and 1 pin-edge bands of 8.0 um; 0 faults: 
   PASS spare_ties: 441 gate inputs of 21 clusters, each on its own cluster's tie net; 0 faults: 
   PASS spare_outputs: 252 gate and tie outputs of 21 clusters open but for their own cluster's inputs; 0 faults: 
   PASS spare_dont_touch: 294 gates, ties and tie nets dont_touch, the registers not; 0 faults: 
   PASS spare_registers: 21 registers with D on their TIELO, SE on scan_en, clocked from clk and on the whole chains {0 1} of clk; 0 faults: 
   top, final:
   PASS spare_clusters: 56 clusters of 56 listed, 728 cells, 80.02 um2, 2.97% of the level's 24521 logic cells; 0 faults: 
   PASS spare_kits: 56 clusters, each with 13 fixed cells of the kit in two abutting rows; 0 faults: 
   PASS spare_reach: 1177354 cells within 25.0 um of 56 clusters, worst 23.57 um at FILLER_539_1352 (74.14, 245.56) to spare_34; 40379 in channels exc...
   PASS spare_keepouts: 56 clusters against 14 macro halos of 1.0 um, 2 placement blockages, 3 channels and 0 pin-edge bands of 0.0 um; 0 faults: 
   PASS spare_ties: 1176 gate inputs of 56 clusters, each on its own cluster's tie net; 0 faults: 
   PASS spare_outputs: 672 gate and tie outputs of 56 clusters open but for their own cluster's inputs; 0 faults: 
   PASS spare_dont_touch: 784 gates, ties and tie nets dont_touch, the registers not; 0 faults: 
   PASS spare_registers: 56 registers with D on their TIELO, SE on scan_en, clocked from clk and on the whole chains {8 9 10} of clk; 0 faults: 
   make grade-spares-bad, on the placed tile:
   PASS cluster: FAIL spare_clusters: 20 clusters of 21 listed, 260 cells, 28.58 um2, 1.37% of the level's 18922 logic cells; 1 faults: {spare_01 miss...
   PASS gate_input: FAIL spare_ties: 441 gate inputs of 21 clusters, each on its own cluster's tie net; 1 faults: {spare_02_nand2_0/A on net1738}
   PASS chain: FAIL spare_registers: 21 registers with D on their TIELO, SE on scan_en, clocked from clk and on the whole chains {0 1} of clk; 1 fault...


Open points
-----------

- The top's spares are 2.9% of its cells, against the plan's expected
  1%: its rows spread thin around the tiles, and the reach is set by area.
- The tile's spare registers hang on ungated leaves, ahead of the clock
  gates, and arrive 9 to 28 ps before the tile's mean at the tree stage.
  The tile's timing view gives ``clk`` 142 to 190 ps at SS (R27 161 to
  188 ps).
- The top's timing view gives ``clk`` 262 to 401 ps at SS (R27 334 to
  376 ps), while the clock pins of ``clk`` span 293.0 to 408.9 ps (R27
  279.1 to 402.0 ps). We did not trace which sink sets the view's least
  path.
- The top's hold at FF is +4.3 ps, below the route stage's margin of
  8 ps, on an input of ``isp_clk``.
- The cell list and the floorplan check know the spares by name. A spare
  taken into use by a later fix still counts as a spare unless it is
  renamed, and the floorplan check compares the clusters with the list
  that the placement stage writes (``place/spares.txt``), which the
  fault of a removed cluster relies on. The check's test of two rows looks
  at the rows' heights, not at whether the cells abut. A fault on one
  chain register marks every spare register of that chain as off a whole
  chain.
- The tile's spare register is RVT because 3,560 of the tile's 4,109
  flops are RVT by the end of the placement stage, though the scan swap
  gives them LVT; we did not trace which step changes them.
- Carried: the bench's two plusargs are not compared; the bump array is
  to be confirmed by a package; the SRAM views are typical only; release
  1.1's top has no frozen table; the output stream's repair margin is a
  first-order figure (14 ps in R32).
