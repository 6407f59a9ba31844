Integration notes
=================

The chip integrates ``dmac_top`` as one hard block. It contains the four
``dmac_tile`` blocks, whose views are handed off as well, for flat timing
and for checks across the hierarchy. The ports and their behaviour are
given in the Interface, and the targets in the specification, section
Targets.

This note is for release 1.1, whose readout rounds half up (Interface,
section Output stream). Release 1.1 is an ECO on the tile of release 1.0,
and the top's database is release 1.0's. Ports, pins, outline, clocks and
budgets are the same in both releases. The figures in this note are read
from run R14, which is ``make signoff`` from a clean checkout at commit
46b550c. They come from the final databases of release 1.1, from the views
that R14 wrote from them, and from its sign-off reports. Both levels of
release 1.1 are signed off in R14, and the sign-off gave SIGNOFF PASS for
``dmac_tile`` and for ``dmac_top``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - size
     - area
   * - ``dmac_top``
     - L-shaped, notch at the northeast corner
     - bounding box 437.51 x 291.60 um, notch 175.01 x 145.80 um
     - 127,577 um2 bounding box, 102,060 um2 inside the L
   * - ``dmac_tile``
     - rectangle
     - 137.05 x 97.74 um
     - 13,395 um2

The corners of ``dmac_top`` are (0, 0), (0, 291.60), (262.49, 291.60),
(262.49, 145.80), (437.51, 145.80) and (437.51, 0) um, as the die area of
its final DEF gives them. The notch is 40% of the width by 50% of the
height and is left for the ISP's line buffers.

The die area of the sign-off is the bounding box at both levels. At the top
it is 127,577 um2 against a goal of at most 127,600 um2, and the L itself
covers 102,060 um2. The tile's 13,395 um2 has a goal of at most 13,400 um2.

A LEF outline is a rectangle. The top's LEF therefore has the size of the
whole bounding box and closes every layer from M1 to Pad over it, the notch
included. With that LEF alone the notch looks occupied, so the chip's
floorplan must take the outline above and open the notch for its own
cells. The chip cannot route across ``dmac_top``.

The tile's LEF closes M1 to M6 over its whole outline, so the top routes
across a tile on M7 alone. The tile is placed only inside ``dmac_top``.

Pins
----

Positions are in um from the block's origin, as the final LEF gives them.

.. list-table::
   :header-rows: 1

   * - pins of ``dmac_top``
     - edge
     - layer
     - position
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - west
     - M4
     - y 98.93 to 110.74, at the channel between ``u_tile1`` and
       ``u_tile0``
   * - ``s_axis_tdata[63:0]``
     - south edge of the notch (y 145.80)
     - M5
     - x 262.80 to 302.16
   * - ``s_axis_tvalid``, ``s_axis_tuser[0]``, ``s_axis_tlast``,
       ``s_axis_tready``, ``isp_clk``, ``isp_rst_n``
     - west edge of the notch (x 262.49)
     - M4
     - y 146.64 to 154.94
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``,
       ``scan_out[11:0]``
     - north
     - M5
     - x 150.10 to 236.54
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - 60 upright straps a rail, 2.0 um wide, every 7.2 um, VDD
       centred from x 5.08 and VSS from x 8.68

Every signal pin of ``dmac_tile`` is on its north edge on M5, between
x 29.33 and 107.66 um. Its supply pins are 18 M6 straps a rail across the
tile, 0.288 um wide every 5.4 um, VDD centred from y 1.593 um and VSS from
y 1.977 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - insertion, slow
     - insertion, typical
     - insertion, fast
   * - ``clk``
     - 909 ps
     - 10 ns
     - 360 to 409 ps
     - 270 to 305 ps
     - 219 to 247 ps
   * - ``isp_clk``, asynchronous to ``clk``
     - 1,818 ps
     - 10 ns
     - 83 to 94 ps
     - 63 to 71 ps
     - 51 to 58 ps
   * - ``clk`` of ``dmac_tile``
     - 909 ps
     - 10 ns
     - 154 to 179 ps
     - 115 to 134 ps
     - 93 to 110 ps

The insertion delays are the clock tree arcs (earliest and latest) of the
Liberty views at zero clock slew, for a rising clock. The earliest
insertion of ``clk`` counts the tiles' registers too. The sign-off of R14
puts the mean clock
arrival at the top's port registers at 402.2, 300.7 and 243.7 ps on
``clk`` and at 108.9, 79.1 and 63.2 ps on ``isp_clk`` (SS, TT, FF), with
every port register within 5.4 ps of the mean.

The clock-to-output arcs of the views count from the clock pin and include
the insertion. At zero clock slew and the smallest load of each table they
read as follows.

.. list-table::
   :header-rows: 1

   * - output
     - slow
     - typical
     - fast
   * - ``m_axis_tvalid`` from ``clk``
     - 584.6 ps
     - 424.1 ps
     - 333.7 ps
   * - ``s_axis_tready`` from ``isp_clk``
     - 314.6 ps
     - 216.6 ps
     - 161.5 ps
   * - ``ro_valid`` of ``dmac_tile`` from ``clk``
     - 267.6 ps
     - 191.3 ps
     - 149.1 ps

The port budgets of the specification count from the mean arrival at the
port registers, not from the pin. They hold when the chip's tree clocks the
ISP's and the fabric bridge's registers at the block's insertion, as the
top's tree does for each tile.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside the
block, so both clocks must run while a reset is held. Each reset's minimum
length, what each clears alone, and the bounds on ``s_axis_tready`` and
``m_axis_tvalid`` are given in the Interface, section Resets. Both pins
must be asserted together at power-up.

The reset pins reach only synchronizer first stages, and in test mode the
reset bypass. Their paths are bounded to one core period (909 ps) and have
no hold requirement.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``isp_clk`` at their functional periods
   * - scan shift
     - 1
     - 1
     - both at 100 MHz
   * - scan capture
     - 0
     - 1
     - both at or below their functional frequencies

The sign-off times the functional and the shift modes. Capture has no
timing of its own: its data paths are those of the functional mode, and the
reset bypass is timed in shift.

``scan_in[11:0]`` and ``scan_out[11:0]`` carry twelve chains, each within
one clock domain, so no chain needs a lock-up latch. The scan ports have the
shift budget of the specification, section Targets. The scan shift check
of R14 traced the chains on the final netlists and DEFs of both levels with
``scripts/scan_chains.py`` and flushed each of them in the simulator. The
ECO kept every chain of release 1.0.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - where
     - flip-flops
     - at ``scan_out``
   * - 0, 2, 4, 6
     - ``clk``
     - first chain of ``u_tile0`` to ``u_tile3``
     - 2,054 each
     - as shifted in
   * - 1, 3, 5, 7
     - ``clk``
     - second chain of ``u_tile0`` to ``u_tile3``
     - 2,055 each
     - inverted
   * - 8
     - ``clk``
     - top
     - 1,401
     - inverted
   * - 9, 10
     - ``clk``
     - top
     - 1,402 each
     - as shifted in
   * - 11
     - ``isp_clk``
     - top
     - 623
     - inverted

The chains hold 21,264 flip-flops. The 14 first stages of the top's
synchronizers are not scanned. The longest chain takes 2,055 shift cycles,
20.6 us at 100 MHz. Inside ``dmac_tile`` the same two chains run from
``scan_in[1:0]`` to ``scan_out[1:0]``.

Power
-----

The supplies are ``VDD`` and ``VSS``. ``dmac_top`` is fed through its M8
and M9 mesh. Its signals use M1 to M7, and M8 and M9 carry only power.
``dmac_tile`` uses M1 to M6 and is fed by the top's M7 straps, which cross
each tile every 5.4 um per rail and land on its M6 pins.

The sign-off feeds the top's mesh at bump points, and its drop figures hold
only for that feed. We therefore state it as a requirement on the chip:

- each rail has its bumps on a square array of 43.2 um, each bump on an M9
  strap of its own net, and the two rails' arrays are offset by half a
  pitch in both directions;
- VDD bumps start at (5.08, 43.2) um and VSS bumps at (23.08, 21.6) um,
  51 VDD and 54 VSS bumps in all, none of them in the notch;
- each bump has a pad of 8 um on its strap, taken in the analysis as three
  feed points 4 um apart;
- the chip holds the nominal supply at the bumps.

The exact points are in ``signoff/dmac_top.sources.toml``. The package must
confirm this pitch and pad size.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 1.0% for the tile and 2.0% for the top (specification,
section IR drop). The tile's analysis is fed at the landing points of the
top's M7 straps, so that the drop along its M6 between them is counted in
the tile. Each SRAM counts at the power that the specification states for
it, and each tile enters the top with the power of its own sign-off run.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured, VDD / VSS
     - run
   * - ``dmac_tile``
     - 1.0%
     - 0.42% / 0.42%
     - R14
   * - ``dmac_top``
     - 2.0%
     - 1.53% / 1.60%
     - R14

The SRAM powers are the specification's assumption and the SRAM views are
typical only, so both figures are estimates.

Hand-off views
--------------

``make views`` builds the views of release 1.1 at both levels, as ``make
signoff`` does, and ``make views-dmac_tile`` and ``make views-dmac_top``
those of one level. With ``LAYOUT=build`` they are release 1.0's. Each lands in ``build/views/LEVEL/`` and is made from that level's
final database. The
views are rebuilt only when the final stage's outputs, or the scripts that
write the views, change. They are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/LEVEL/``
     - made from
   * - GDS
     - ``LEVEL.gds``
     - a copy of the final stage's GDS: the final DEF merged with the
       kit's cell layouts and, at the top, the tile's own GDS. The SRAMs
       have no layout in the kit and stay empty cells.
   * - LEF
     - ``LEVEL.lef``
     - written from the final database, every layer in use closed over the
       outline
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - written from the final database and the final stage's parasitics,
       one corner per session, with the functional constraints less their
       port drivers
   * - netlist
     - ``LEVEL.v``
     - the final stage's Verilog netlist, physical cells included; the top's
       holds the tiles as instances of ``dmac_tile``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the final stage's extraction with the platform's rules
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's constraints, read on the final database and written out
   * - cell count
     - ``cells.txt``
     - the cell-list script on the netlist

Notes on the views:

- The SRAM timing inside every view rests on the kit's typical-only SRAM
  views, used at every corner with a 10% derate each way. The timing of the
  Liberty views, and the insertion and clock-to-output figures above, are
  therefore estimates.
- The kit has one set of extraction rules, so the three SPEF files of a
  level hold the same values. Only the cells differ between corners.
- Each corner's Liberty view is written in a session of its own, because
  with several corners loaded the fast view gets the slow clock-to-output.
  The views have no port driver, since a driving cell on the clock port
  would add its delay to every arc.
- The constraints in ``constraints/`` source the sign-off command's SDC
  helper and set the port budgets against the layout's mean clock arrival,
  which only a built layout resolves. We hand off the SDC as written from
  the final database instead: plain SDC with propagated clocks, every
  budget against one register clock pin, and the drivers and loads that
  the sign-off used. The reasons for the exceptions stay as comments in
  ``constraints/``. The reference pin is chosen at the slow corner alone,
  while the sign-off chooses it over all corners, so the two can name
  different registers near the mean arrival.
- The tile's LEF and Liberty views are the same files as the tile abstract
  that the top was signed off with (compared byte for byte on R14). The
  top was built with release 1.0's tile abstract, whose LEF is the same
  file as release 1.1's.

The cell count of the final netlists, from the views of R14:

.. list-table::
   :header-rows: 1

   * - level
     - LVT
     - RVT
     - SLVT
     - macros and blocks
     - physical
     - off-list
   * - ``dmac_tile``
     - 4,091
     - 16,305
     - 1,193 (5.5%)
     - 14
     - 167,157
     - 0
   * - ``dmac_top``
     - 1,891
     - 19,759
     - 1,781 (7.6%)
     - 14 (4 tiles, 10 SRAMs)
     - 1,200,080
     - 0

``make signoff`` leaves this count in ``build/views/LEVEL/cells.txt``.

The 1.2 GHz grade
-----------------

Release 2.0 is release 1.1's function at 1.2 GHz, laid out anew at both
levels (specification, section Release 2.0). Its outline, notch, channels,
tile places, pins and pin sides are release 1.1's, and its tile abstract
equals release 1.0's in size, pins and obstructions, so the chip's
floorplan does not change. Its port budgets are those of release 1.1 but
for ``clk`` at 833 ps and the crossings bounded to 833 ps. Its
figures come from run R27, ``make signoff`` from a clean checkout at the
release commit named in the README, which also wrote the views below
(``make grade-views``, into ``build/grade_1200/views``). R27 gives
SIGNOFF PASS at both levels, and R28 passes the release bars.

The grade's bench is release 1.1's, from the same patch. Its sign-off
configurations give it the core period (``+period_ns``, 0.833) and the
case set that release 1.1's generator writes for 833 ps (``+cases``,
``build/eco/source/tests/cases_833ps``), whose least figure of
short_frames is 1,595 where release 1.1's is 1,741; every other bar is
release 1.1's. The bench does not compare the two plusargs, so a run at
909 ps given the 833 ps set would be held to the lower bar: only the
configurations keep each on its own set (specification, section The bench
at 833 ps).

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - insertion, slow
     - insertion, typical
     - insertion, fast
   * - ``clk``
     - 833 ps
     - 334 to 376 ps
     - 251 to 281 ps
     - 205 to 230 ps
   * - ``isp_clk``
     - 1,818 ps
     - 78 to 88 ps
     - 58 to 66 ps
     - 47 to 54 ps
   * - ``clk`` of ``dmac_tile``
     - 833 ps
     - 161 to 188 ps
     - 120 to 140 ps
     - 97 to 113 ps

The insertion delays are the timing views' least and greatest clock tree
paths at a clock transition of 0 ps. The clock to output below is timed on
R27's final top, one corner a session, from the clock's edge at its port,
with the constraints' port loads (10 fF on ``m_axis``, 4 fF on
``s_axis_tready``) and derates (``make grade-port-timing``): the least
early arrival, and the least and greatest late arrival over the ports.

.. list-table::
   :header-rows: 1

   * - output
     - slow
     - typical
     - fast
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` from ``clk``,
       66 ports
     - 512.9 ps early, 592.9 to 645.0 ps late
     - 384.0 ps early, 441.4 to 476.1 ps late
     - 311.3 ps early, 356.0 to 382.9 ps late
   * - ``s_axis_tready`` from ``isp_clk``
     - 295.7 to 354.7 ps
     - 205.6 to 241.5 ps
     - 154.5 to 178.7 ps

Power and drop at 1.2 GHz, with the SRAMs at 1.64, 2.18 and 3.27 mW:

.. list-table::
   :header-rows: 1

   * - level
     - power, workload at TT
     - drop, VDD / VSS
     - share of the 3%
   * - ``dmac_tile``
     - 37.41 mW
     - 0.54% / 0.51%
     - 1.0%
   * - ``dmac_top``, with its four tiles
     - 179.1 mW
     - 1.68% / 1.75%
     - 2.0%

The tile's worst VDD point is the SRAM clock buffer
``sram_clock_buffer_6``, at 3.76 mV. The grade's tile keeps its cells off
the VDD rail beneath the weight SRAMs, which reaches the straps only at
its ends (specification, section Drop at the clock root). The bump array
and its pads are those under Power.

Release 2.1, spare cells
------------------------

Release 2.1 is the 1.2 GHz grade of release 2.0 with spare cells in its
base layers, at both levels (specification, section Release 2.1, Spare
cells). Its outline, pins, port budgets, tile abstract and modes are
release 2.0's. Its figures come from run R32, ``make signoff`` from a
clean checkout at the release commit named in the README, which also
wrote the views (``make grade-views``, into ``build/grade_1200/views``).

A cluster holds two NAND2, two NOR2, two INV, one BUF, one AOI22, one
OAI22 and one XNOR2 at RVT and x1 or x2 drive, one ``SDFHx1`` scan flop,
and a TIEHI and a TIELO, in two abutting rows of 2.646 um. Cluster NN's
cells are ``spare_NN_ROLE`` (``nand2_0``, ``reg``, ``tiehi`` and so on),
fixed in place.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - reach
     - where they stand
   * - ``dmac_tile``
     - 21
     - 273, and 42 clock buffers
     - 25 um, 26.5 um in the 8 um band along the pin edge
     - on a diamond grid over the rows, none in the band or the SRAM halos
   * - ``dmac_top``
     - 56
     - 728, and 112 clock buffers
     - 25 um, the channels between the tiles excepted
     - over every row outside the tiles and channels, the empty rows north
       of ``u_tile0`` and the strip north of ``u_tile3`` included

A metal-only fix reaches a spare gate by cutting its inputs from the
cluster's tie nets (``spare_NN_hi``, ``spare_NN_lo``) and routing its
inputs and its open output in metal. A spare register is already clocked
from an ungated leaf of the tree of ``clk`` through two buffers of its own
(``clock_spare_NN_reg_tap``, ``clock_spare_NN_reg``), and sits on a scan
chain, so once its D pin is cut from TIELO it is a working, scanned
register. Its D pin holds 0 in functional mode, so a spare register holds 0
and changes no port.

The spare registers lengthen the chains of ``clk`` by one flop each:

.. list-table::
   :header-rows: 1

   * - chains
     - release 2.0 (R27)
     - release 2.1 (R32)
   * - ``dmac_tile``, chains 0 and 1
     - 2,054 and 2,055
     - 2,065 and 2,065
   * - ``dmac_top``, chains 8, 9 and 10
     - 1,401, 1,402 and 1,402
     - 1,428, 1,407 and 1,426
   * - ``dmac_top``, chain 11 (``isp_clk``)
     - 623
     - 623

The longest chain takes 2,065 shift cycles, where release 2.0's took
2,055.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow
     - insertion, typical
     - insertion, fast
   * - ``clk``
     - 262 to 401 ps
     - 203 to 301 ps
     - 170 to 245 ps
   * - ``isp_clk``
     - 82 to 91 ps
     - 61 to 68 ps
     - 50 to 56 ps
   * - ``clk`` of ``dmac_tile``
     - 142 to 190 ps
     - 107 to 141 ps
     - 86 to 113 ps

The insertion delays are the timing views' least and greatest clock tree
paths at a clock transition of 0 ps, as under The 1.2 GHz grade: the
least early arrival of ``clk`` over the register clock pins, and the
greatest late arrival, where a tile counts as its ``clk`` pin plus the
tile view's own path; clock gates do not count. In release 2.1 a spare
register sets the least path at both levels: ``spare_46_reg`` at the top
(262.4, 203.1 and 169.9 ps at SS, TT and FF) and ``spare_19_reg`` (SS) or
``spare_20_reg`` (TT, FF) in the tile, whose branches off an ungated leaf
come early. The greatest path is a tile's register seen from the top
(``u_tile2``, 400.9 ps at SS) and, in the tile, ``u_multiply_a.product[90]``.
The design's own registers, with the spares apart, have these insertion
delays in the same definition (R34 on release 2.1's final layouts, one corner a
session, without the port driver and derates, as the views are written):

.. list-table::
   :header-rows: 1

   * - level, registers
     - slow
     - typical
     - fast
   * - ``dmac_top``, design registers
     - 341.4 to 378.1 ps
     - 256.6 to 284.0 ps
     - 208.8 to 231.7 ps
   * - ``dmac_top``, spare registers
     - 262.4 to 351.9 ps
     - 203.1 to 277.2 ps
     - 169.9 to 235.7 ps
   * - ``dmac_tile``, design registers
     - 156.2 to 189.9 ps
     - 116.0 to 140.8 ps
     - 93.0 to 112.9 ps
   * - ``dmac_tile``, spare registers
     - 142.1 to 163.4 ps
     - 106.6 to 122.8 ps
     - 86.3 to 99.8 ps

A spare register holds 0 and reaches no port until a fix takes it into
use, so the design registers' figures are the ones to balance a chip's
tree against. With the sign-off's port driver and 5% OCV, the top's
design registers see ``clk`` between 333.7 ps (early) and 408.9 ps (late)
at SS, and its spare registers between 258.6 and 381.5 ps. The 293.0 ps
given here before was the late arrival at the clock pin of the clock
gate ``u_readout.u_gate_return2.u_icg``, not of a register.

.. list-table::
   :header-rows: 1

   * - output
     - slow
     - typical
     - fast
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` from ``clk``,
       66 ports
     - 492.7 ps early, 569.0 to 664.1 ps late
     - 361.8 ps early, 416.9 to 484.7 ps late
     - 287.3 ps early, 329.1 to 384.5 ps late
   * - ``s_axis_tready`` from ``isp_clk``
     - 292.7 to 350.1 ps
     - 203.2 to 238.3 ps
     - 152.5 to 176.5 ps

Power and drop of release 2.1 at 1.2 GHz, with the SRAMs at 1.64, 2.18
and 3.27 mW:

.. list-table::
   :header-rows: 1

   * - level
     - power, workload at TT
     - drop, VDD / VSS
     - share of the 3%
   * - ``dmac_tile``
     - 37.84 mW
     - 0.49% / 0.51%
     - 1.0%
   * - ``dmac_top``, with its four tiles
     - 182.4 mW
     - 1.70% / 1.78%
     - 2.0%

The spare gates and ties draw only leakage, since their inputs are tied,
and the spare registers hold 0 while their clock runs. The tile's worst
VDD point is the SRAM clock buffer ``sram_clock_buffer_14``, at 3.43 mV,
and the top's lie inside ``u_tile1`` (VDD, 11.9 mV) and ``u_tile2``
(VSS, 12.4 mV), as in release 2.0.

Release 3.0
-----------

Release 3.0 (the 1.1 GHz part with its power recovered) keeps the ports,
pins, outline, notch, channels, bump array and grid of release 1.1, so a
chip that takes release 1.1 takes release 3.0. Its views come from R46's
final layouts (``make views``). Insertion is the clock tree arcs of the
Liberty views (earliest and latest, rising clock, zero clock slew), and
clock to output is the arc at zero clock slew and the smallest load, the
insertion included.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``clk`` insertion, ``dmac_top``
     - 299.6 to 405.9 ps
     - 218.5 to 302.8 ps
     - 169.3 to 244.1 ps
   * - ``isp_clk`` insertion, ``dmac_top``
     - 89.5 to 105.0 ps
     - 67.6 to 77.7 ps
     - 54.1 to 62.3 ps
   * - ``clk`` insertion, ``dmac_tile``
     - 141.7 to 225.0 ps
     - 105.5 to 158.7 ps
     - 85.0 to 122.7 ps
   * - ``m_axis_tvalid`` from ``clk``
     - 586.8 ps
     - 431.8 ps
     - 344.2 ps
   * - ``s_axis_tready`` from ``isp_clk``
     - 285.4 ps
     - 198.2 ps
     - 148.8 ps
   * - ``ro_valid`` of ``dmac_tile`` from ``clk``
     - 290.1 ps
     - 207.7 ps
     - 161.4 ps

Which sink sets each least insertion was not traced for release 3.0. At the
stream ports the top's own timing of R46 reads, from the mean clock
arrival at the port registers, 563.5 ps early and 651.8 to 704.3 ps late
for the output stream and 292.4 ps early and 352.6 ps late for
``s_axis_tready`` at SS (``make port-timing``).

Power on the workload at the typical corner (R46): ``dmac_tile``
32.491 mW (24.10 mW of it SRAMs at their stated power), ``dmac_top``
155.434 mW with its four tiles and ten SRAMs (6.452 mW of its own logic).
Static drop: 0.21% in the tile and 1.52% at the top on the worse rail,
against the 1.0% and 2.0% shares. The SRAM powers are the specification's
and the SRAM views typical only, so these figures are estimates.

The top's SDC derates only the top's own SRAM views, since the top's own
timing reads the tile as a view. Flat timing that links the tile's
netlist under the top's SDC must give the tile's weight SRAM view
(``fakeram_256x64``) the same 10% each way, as the tile's SDC does; the
project's flat run derates every macro view that it reads (R49: setup
+36.7 ps at SS, hold +7.3 ps at FF, no negative slack).

What the chip provides
----------------------

- Both reset pins asserted together at power-up, with both clocks running.
- ``test_mode`` and ``scan_en`` held at 0 in functional operation.
- The image signal processor next to the notch, within the ``s_axis``
  budget, and the fabric bridge within the ``m_axis`` budget, with their
  registers clocked at the block's insertion.
- An opening in the block's LEF obstruction over the notch, taken from the
  L outline.
- Bumps at the feed points given under Power.
