Integration notes
=================

The chip integrates ``dmac_top`` as one hard block. It contains the four
``dmac_tile`` blocks, whose views are handed off as well for flat timing
and for checks across the hierarchy. The ports and their behaviour are
given in the Interface, and the targets in the specification, section
Targets.

Hand-off views
--------------

The Makefile builds these views for both levels from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``dmac_top``
     - ``dmac_tile``
   * - GDS
     - merged with the tiles and the macros
     - with the macros
   * - LEF
     - abstract with outline, pins and obstructions
     - abstract, used inside ``dmac_top``
   * - Liberty
     - one per corner (SS and FF), for each mode
     - one per corner (SS and FF), for each mode
   * - netlist
     - gate level, tiles as instances
     - gate level
   * - SPEF
     - extracted from the final layout, per corner
     - extracted from the final layout, per corner
   * - SDC
     - func and shift
     - func and shift

The macro views are typical-only. Timing in the Liberty views and power
figures that rest on them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - functional
     - shift
   * - ``clk``
     - core clock
     - 909 ps
     - 10 ns
   * - ``isp_clk``
     - stream clock, asynchronous to ``clk``
     - 1,818 ps
     - 10 ns
   * - ``rst_n``
     - core reset, active low, asynchronous
     -
     -
   * - ``isp_rst_n``
     - stream reset, active low, asynchronous
     -
     -

``s_axis`` is timed on ``isp_clk`` and ``m_axis`` on ``clk``, with the
port budgets of the specification, section Targets. Every crossing
between the two clocks is inside the block.

The resets are synchronized inside the block, so both clocks must run
while a reset is held. The minimum length of each reset, and what each
one clears alone, are given in the Interface, section Resets.

Scan and modes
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

``scan_in[11:0]`` and ``scan_out[11:0]`` carry twelve chains. Chains 0 to
10 shift on ``clk`` and chain 11 on ``isp_clk`` (specification, section
Scan). No chain crosses between the clocks, and the scan ports have the
shift budget of the specification, section Targets. In test mode the
reset pins drive the block's resets directly.

Power
-----

- The supplies are ``VDD`` and ``VSS``.
- ``dmac_top`` is fed through its M8 and M9 mesh at bump points of a fixed
  pitch per rail, set in the top's power-grid script. Its signals use M1
  to M7, and M8 and M9 carry only power.
- ``dmac_tile`` has its supply pins on M6 and uses M1 to M6. The top's M7
  straps land on them.
- The static drop budget of 3% per rail is spent inside ``dmac_top``
  (specification, section IR drop), measured from the bump points. The
  chip's supply must therefore hold the nominal voltage at those points.

Outline and pins
----------------

``dmac_top`` is an L-shaped block with a bounding box of about 432 x
288 um and a notch at its northeast corner for the ISP's line buffers
(specification, section Floorplan). The final size is in its LEF.

- The ``s_axis`` pins are on the notch edges, facing the ISP.
- The ``m_axis`` pins are on the west edge.
- ``dmac_tile`` is a rectangle of about 135 x 120 um with every pin on its
  north edge. It is placed only inside ``dmac_top``.

What the chip provides
----------------------

- Both reset pins asserted together at power-up, with both clocks
  running.
- ``test_mode`` and ``scan_en`` held at 0 in functional operation.
- The image signal processor next to the notch, within the ``s_axis``
  budget, and the fabric bridge within the ``m_axis`` budget.
- Bumps at the feed points of the top's mesh.
