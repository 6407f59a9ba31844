R18: release 1.1 timed at 833 ps
================================

Before planning the 1.2 GHz grade we timed release 1.1's final layouts,
as R16 built them at 94b734c (the tile's final DEF is R14's byte for
byte), against the grade's constraints. The sign-off ran
``--only timing`` with the grade's configurations pointed at those
layouts, and ``make timing-classes GRADE=1200 LAYOUT=build/eco`` grouped
every failing endpoint by register in the router's timer. The two timers
differ by up to 8 ps, since the sign-off extracts the parasitics afresh.

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - other misses
   * - ``dmac_tile``
     - -48.9 ps, 143 endpoints
     - +6.4 ps
     - none
   * - ``dmac_top``
     - -16.4 ps, 4 endpoints
     - +7.9 ps
     - minimum period at the tiles' clock pins, -57.2 ps

Failing endpoints by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - registers
     - endpoints
     - worst setup
   * - tile, bank read-modify-write
     - ``u_bank_pipeline*.stage8_sum``
     - 97
     - -57.2 ps
   * - tile, weight read and multiply
     - ``u_multiply_a.product``, ``u_multiply_b.product``
     - 20 and 17
     - -46.1 and -37.9 ps
   * - tile, readout
     - ``u_readout.stage*_shifted``
     - 9
     - -22.4 ps
   * - top, ``m_axis`` port paths
     - ``u_readout.m_axis_tlast``, ``rows_reserved``, ``read_row``
     - 4
     - -20.1 ps
   * - top, macro clock pins
     - the tiles' ``clk`` pins, the minimum period of the tile's view
     - 4
     - -57.2 ps
   * - top, arbiter and broadcast
     - none
     - 0
     - none
   * - hold after the tree, both levels
     - none
     - 0
     - none

The bank's critical path runs from ``stage7_data`` through an AO221 and a
carry chain of 16 MAJ and FA cells into ``stage8_sum``. Release 1.1's
netlist was synthesized for 909 ps and its scan flops are RVT, whose clock
to output (80 ps at SS for a 10 ps clock slew and 1.4 fF) and setup
(35 ps) sit on every register path. The top's four endpoints start at
``m_axis_tready``, whose 455 ps budget counts from the mean clock arrival
at the port registers (430 ps), while the capturing registers are clocked
at 376 ps and the input crosses 290 ps of buffers and control logic. The
top's minimum-period miss is the tile's own register paths, as the tile's
view carries them, and goes with the tile's setup.

These classes set the plan in the specification, section Release 2.0.
