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

Records of the runs that decided something are in records/.
