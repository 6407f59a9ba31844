R5: first whole sign-off of both levels
=======================================

``make signoff`` rebuilt both levels from a clean checkout to GDS in 38
minutes on eight cores and ran the sign-off and the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - dmac_tile
     - dmac_top
   * - verdict
     - OPEN (record row missing)
     - FAIL (ir)
   * - setup WNS, SS, func
     - +33.7 ps
     - +71.7 ps
   * - hold WNS, FF
     - +7.1 ps
     - +8.4 ps
   * - power, workload at TT
     - 113.1 mW
     - 539.7 mW
   * - static drop, worst rail
     - 0.96% (limit 1.0%)
     - 7.02% (limit 2.0%)
   * - DRC, LVS, routing
     - pass
     - pass
   * - placed cells
     - 21,203
     - 24,295

Tile drop
---------

The first tile run read 1.26% at ``u_bank2_ram0``::

    ir drop/VDD 1.2624 % (at most 1), 8.84 mV at u_bank2_ram0.u_macro (72.814, 15.024)

The sign-off takes an SRAM's current at its centre, so the thin M4
supply pin up to the nearest M5 strap set most of the drop. Each SRAM now
gets M5 straps of its own at a 1.08 um pitch, with vias onto its M4 pins
and up to the core's M6. The drop fell to 0.96%, which passes with little
margin.

Top drop
--------

::

    ir drop/VDD 6.7873 % (at most 2), 47.5 mV at u_tile3 (367.71, 48.597)
    ir drop/VSS 7.021 % (at most 2), 49.1 mV at u_tile0 (69.63, 160.695)

Each tile counts with the 113 mW of its own run, of which 103 mW is SRAM
power: the typical-only views' own internal power at the workload, about
6 mW per ``fakeregfile_64x64``, with the specification's 1.5 and 3.0 mW
per macro added to it. The specification's assumption gives a tile about
34 mW. The solver puts a tile's whole current on its M6 pins along its
centre line, so one M7 strap, the M8 straps that cross it and the tile's
M6 pins carry it. Cutting each layer's resistance tenfold in turn gave
M6 18.0 mV, M7 35.2, M8 34.1 and M9 44.5.

.. list-table::
   :header-rows: 1

   * - attempt
     - worst drop
   * - bumps every 43.2 um per rail
     - 13.2%
   * - bumps every 21.6 um per rail (adopted at R5, replaced at R10)
     - 7.0%
   * - and M7 straps every 5.4 um over the tiles
     - 5.3% (37.1 mV)
   * - and M8 and M9 straps of 2.0 um every 10.8 um
     - 3.7% (26.2 mV)

None meets 2.0%. The last two change the tile's landing points and the
specified grid, so they were not adopted. The miss stands in signoff/pending.
