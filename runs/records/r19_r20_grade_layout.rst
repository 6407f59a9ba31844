R19 and R20: layouts of the 1.2 GHz grade
=========================================

Both runs build the grade from release 1.1's RTL at 833 ps under
``build/grade_1200`` with eight threads, as ``make signoff`` does, and
sign each level off with the grade's configurations. The plan behind them
is in the specification, section Release 2.0, and the misses that it
answers are in the record of R18.

R19: synthesis for 833 ps and LVT scan flops
--------------------------------------------

Synthesis for 833 ps met its own layout estimate with 0 ps to spare, for
16,906 cells where release 1.1 had 16,600. We placed that netlist twice
with release 1.0's tile settings, first with the scan flops in the Vt that
synthesis gave them, nearly all RVT, and then with every scan flop in LVT.
The core was sized from the netlist at 52% in the first placement and
held at the released core in the second.

.. list-table::
   :header-rows: 1

   * - tile, router's estimate at 833 ps
     - placement
     - after the tree
     - final
   * - release 1.0's tile for comparison, its flow's figures at 909 ps less 76 ps
     - -21.4 ps
     - -49.1 ps
     - -46.3 ps
   * - synthesis for 833 ps, RVT flops
     - +3.5 ps
     - not run
     - not run
   * - synthesis for 833 ps, LVT flops
     - +12.9 ps
     - +27.1 ps
     - +25.8 ps

The tile's sign-off of the second layout gave setup +31.4 ps at SS and
hold +8.9 ps at FF, with every check of the layout passing: slack, clocks,
electrical, routing, DRC, LVS, drop (VDD 0.83%) and power (37.36 mW). The
bench failed on run short_frames (record of R18 and specification,
section Release 2.0, The bench at 833 ps), and with it coverage, mutants
and the gate-level runs of that case.

Its pins were placed by the router within release 1.0's five groups, and
their order and places came out different from release 1.0's: the
comparison of the abstracts found 110 differences, and 54 pins changed
their rank along the edge. The grade's tile would then not drop into the
released top.

R20: released pins and the top
------------------------------

The tile now takes every pin from release 1.0's abstract, on its layer,
place and size (``flow/dmac_tile_1200/pins.tcl``, written by ``make
pin-template``), and ``make grade-drop-in`` finds its abstract equal to
release 1.0's in size, all 225 pins and obstructions on 12 layers. The top
was then laid out with release 1.0's top settings on the grade's tile
views.

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - power, TT
     - drop, VDD / VSS
     - verdict
   * - ``dmac_tile``
     - +27.9 ps
     - +9.3 ps
     - 37.25 mW
     - 0.83% / 0.46%
     - SIGNOFF OPEN
   * - ``dmac_top``
     - +59.0 ps
     - +9.2 ps
     - 178.5 mW
     - 1.67% / 1.74%
     - SIGNOFF OPEN

Both verdicts are open on the short_frames item and on coverage and
mutants, which stop at it (``tb/pending``). The top's levels check failed
in this run only because it read the tile's report of a run made before
the pending rows were written.

The released pins cost the tile 3.5 ps of setup against R19. The tile's
worst classes at 833 ps are now the multipliers' products (+22.6 ps by the
router's timer) and the banks' sums (+25.5 ps). The top has no endpoint
within 40 ps of failing setup, so the four paths behind ``m_axis_tready``
that missed by up to 20 ps in R18 gained over 60 ps from synthesis for
833 ps alone. Hold stands at +9 to +10 ps in every class, the margin of
the repair. The tile's VDD drop doubled against release 1.1's, with its
worst point at the clock root buffer.

The project's checks passed on these layouts: floorplan at both levels,
the drop-in comparison, scan shift through 2 and 12 chains, four-state
reset on the final netlists, flat timing (setup +22.6 ps at SS, hold
+9.5 ps at FF), the SRAM view timing, the cell count by Vt, equivalence of
the final tile with release 1.1's RTL, the hand-off views, and the bench at
833 ps on the grade's cases.
