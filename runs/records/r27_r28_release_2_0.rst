R27 and R28: release 2.0 signed off and released
================================================

The sign-off's reference copy of the bench and release patch now holds
release 1.1's patch with the bench at the run's core period, as of commit
c6ff8d4. This record covers the changes that followed (commits 576c79e to
fd8cd4d), the two ways tried on the grade top's output stream, and the
runs that signed off and released the grade. We cloned main at commit
fd8cd4d into a new checkout with an empty build folder and ran ``make
signoff`` (run R27, 48 minutes on the machine's 15 cores), then ``make
release`` in the same checkout (run R28). Release 2.0 is commit fd8cd4d.

The bench in one patch
----------------------

- ``eco/release_1_1.patch`` is commit c6ff8d4's copy again, byte for
  byte, and ``signoff lock`` gives LOCK PASS (0 of 8 locked files changed,
  0 pending rows off the locked list). ``eco/bench_core_period.patch``,
  ``make eco-proposed`` and ``build/eco/proposed`` are gone (commit
  576c79e).
- ``make eco-source`` writes release 1.1's cases for 909 ps and the
  grade's for 833 ps and compares them; the grade's configurations name
  the 833 ps set with ``+cases`` in every run and in the power workload.
- ``tb/pending`` is empty.
- ``make grade-bench`` stays a CI step, on the cases that make builds. In
  R27: 12 of 12 runs pass at 833 ps (workload 1,872, peak 1,999,
  short_frames 1,680 against 1,595), and its three bad inputs are refused:

.. code-block:: text

   PASS short_frames on build/eco/source/tests/cases fails: BENCH FAIL 1680 updates per 1000 cycles, at least 1741 required
   short_frames with its least figure at 1681, one above the 1680 measured
   PASS short_frames on build/grade_bench/above_cases fails: BENCH FAIL 1680 updates per 1000 cycles, at least 1681 required
   PASS the case comparison refuses a changed stimulus word: FAIL workload/stimulus.hex differs

The bench takes its period and its case set from two plusargs that it
does not compare. The specification (section The bench at 833 ps) gives
the table of which configuration reads which set, and the weakness: a
run at 909 ps given the 833 ps set would be held to the lower bar of
short_frames, and no check refuses it.

The grade top's output stream
-----------------------------

R24's top repaired the ``m_axis`` outputs against their budget less
50 ps, a margin taken from R23's gap of 73 ps between the flat timing's
clock reference and the top's output registers. Two ways were tried in
place of it. Both were built in scratch folders at 8 threads, from R24's
synthesis and tile, through the place, tree, route and final stages, and
read with a query of the worst output paths and with the project's flat
timing, which now reports the output stream as a class of its own
(commit 8d06bf1).

The output stage by its ports (commit 51cc621). The settings
``output_stage_ports`` and ``output_stage_length`` made a region at the
core's west edge, 1.08 to 21.08 um by 99.90 to 109.62 um, the west end of
the channel between ``u_tile0`` and ``u_tile1``, west of the tiles' pins,
which start 31 um from the tiles' west edge. Its members were found by a
fan-in query from the ports: the 66 output registers and their 66
inverters, then the 67 cells that the port buffers and repair added.
There was no repair margin.

The margin measured on the tree (commit e0ba40a). The output stage
stays where placement puts it, by the readout's row buffers, and the tree
stage measures the margin as the specification derives it (section The
top's output stream): the top's reference register against the mean
clock arrival over every register of ``clk``, each tile's registers
counted at the tile's clock pin's arrival plus the mean that its abstract
records. R27's tree stage wrote:

.. code-block:: text

   Output stream margin at the slow corner, clock clk
   top: 4221 registers, mean 391.4 ps; reference u_broadcast.tile_b_column[23]$_DFF_P_/CLK at 391.4 ps
   u_tile0: clock pin 205.6 ps, 4123 registers at a mean of 171.8 ps from it
   u_tile1: clock pin 197.7 ps, 4123 registers at a mean of 171.8 ps from it
   u_tile2: clock pin 205.0 ps, 4123 registers at a mean of 171.8 ps from it
   u_tile3: clock pin 207.9 ps, 4123 registers at a mean of 171.8 ps from it
   every register: 20713, mean 379.0 ps
   margin 13 ps

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (margin 50 ps)
     - region by the ports, no margin
     - margin measured (R27)
   * - register to port, distance
     - 153.9 to 177.5 um
     - 10.7 to 28.6 um
     - 152.1 to 186.1 um
   * - cells after the register, worst path
     - 4
     - 3
     - 6
   * - clock pin to port, worst path, SS
     - 216.4 ps
     - 214.9 ps
     - 255.6 ps
   * - output stream, top's own timing, SS
     - +105.0 ps
     - +108.4 ps
     - +76.8 ps
   * - output stream, flat timing, SS
     - +81.3 ps
     - +102.6 ps
     - +55.6 ps
   * - top's setup at SS, final stage's report
     - +21.5 ps
     - +25.4 ps
     - +34.4 ps
   * - top's hold, final stage's report
     - +9.7 ps
     - +7.8 ps
     - +9.0 ps
   * - flat setup WNS at SS, hold WNS at FF
     - +21.1 ps, +8.8 ps
     - +19.5 ps, +8.3 ps
     - +21.1 ps, +8.8 ps

The R24 column was read on R26's build, whose final layouts equal R24's.
The register-to-port distance is the Manhattan distance from the
register's origin to its port pin. The top's figures are the final
stage's own reports; the sign-off's are below.

The region cost flat setup and the top's hold, which the job ruled out,
so its settings and script went in commit e0ba40a. The worst flat path
became ``m_axis_tready`` to ``u_readout.m_axis_tdata[45]``, at +19.5 ps,
through two hold buffers of 17.4 and 41.3 ps: the port's minimum input
delay counts from the reference register, and the moved registers share
little of the tree with it, so hold repair at the fast corner padded the
path. The region shortened the output wire by about 150 um but barely
changed the delay (214.9 against 216.4 ps), since with no miss no repair
sized the stage's small cells up.

With the measured margin the output stream keeps +55.6 ps in the flat
timing and +76.8 ps in the top's own, 21.2 ps apart where the margin is
13 ps. The specification lists why a single figure from the tree stage
falls short of the final gap, and the README lists it as open.

R27
---

Every final DEF of releases 1.0 and 1.1 and the grade's tile equal R26's
byte for byte; the grade's top DEF equals the scratch build of the
measured margin. The tile's abstract views and LEF are unchanged; its
abstract folder now also holds ``dmac_tile_CORNER.clock`` (commit
162404f), which the top's tree stage reads.

.. code-block:: text

   SIGNOFF PASS dmac_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dmac_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmac_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dmac_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff rc=0 in 2878 s

Every project check passed on both sets of final layouts: the readout's
unit bench and the abstract comparison with a moved pin (release 1.1);
the grade's bench with its refused inputs and its drop-in check; the
floorplan check on the placed tiles and both final layouts, with the
top's faults each failing; scan shift through every chain and four-state
reset on the final netlists; flat timing; port timing; SRAM view timing;
the cell count by Vt; equivalence of the grade's final tile; and the
hand-off views of both releases (``make grade-views`` builds the grade's
into ``build/grade_1200/views``).

Release 1.1's figures equal R14's. Flat timing now also reports its
output stream: +78.9 ps setup at SS and +83.8 ps hold at FF.

The grade's figures in R27, from the sign-off's timing at each corner in
mode func:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / TT / FF
     - hold FF / TT / SS
     - power, workload at TT
     - drop VDD / VSS
     - cells, synthesized and final
     - SLVT
   * - ``dmac_tile``
     - +25.9 / +148.0 / +185.7 ps
     - +8.7 / +18.2 / +33.3 ps
     - 37.41 mW
     - 0.54% / 0.51%
     - 16,892 and 21,335
     - 4.4%
   * - ``dmac_top``
     - +35.8 / +125.1 / +168.5 ps
     - +8.9 / +14.1 / +23.1 ps
     - 179.1 mW with its tiles
     - 1.68% / 1.75%
     - 13,801 and 23,981
     - 9.3%

Flat timing at SS: setup +21.1 ps (inside a tile; across the tiles
+109.1 ps, output stream +55.6 ps); at FF hold +8.8 ps. Bench 1,872,
peak 1,999, short_frames 1,680 at both levels. Coverage 100% of lines and
branches at both levels. Mutants: the tile caught 27 of 30 and 15 of 20,
the top 26 of 30 (2 more proved equivalent) and 18 of 20, the survivors
of release 1.1.

The top's worst setup path moved from ``u_readout.m_axis_tdata[53]``
(R24, +25.2 ps, from ``m_axis_tready``) to
``u_readout.rows_reserved[1]`` (+35.8 ps). Its hold at FF fell from
+9.7 to +8.9 ps, at ``u_stream_in.input_valid``, above the route stage's
hold margin of 8 ps. Its SLVT share rose from 7.9% to 9.3% of the cells.

R28
---

``make release`` in R27's checkout runs ``signoff run
signoff/NAME.toml --release`` on the four configurations, each into a
folder of its own, so that the tops' runs still read the tiles' sign-off
runs of R27. It ended in 48 minutes:

.. code-block:: text

   SIGNOFF PASS dmac_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dmac_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmac_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dmac_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release rc=0 in 2883 s

Its figures equal R27's at every configuration.

What was not checked
--------------------

- The region trial was timed in scratch builds and never signed off; its
  figures are the final stage's reports and the project's flat timing.
- No check ties the bench's period to its case set (above).
- The other open points of the README stand: the bump array to be
  confirmed by a package, the typical-only SRAM views, and release 1.1's
  top without a frozen table.
