R1: first synthesis of the full RTL
===================================

Both levels were synthesized at the slow corner with the approved cell
list, LVT, RVT and SLVT logic mixed, flip-flops and clock gates kept off
SLVT, and every register kept. The top read the tile as a black box.

.. list-table::
   :header-rows: 1

   * - figure
     - dmac_tile
     - dmac_top
   * - cells
     - 15,987
     - 12,794
   * - flip-flops
     - 4,109
     - 4,842
   * - clock gates
     - 24
     - 13
   * - LVT / RVT / SLVT
     - 11.0% / 79.9% / 9.1%
     - 2.4% / 96.5% / 1.1%
   * - off-list instances
     - 0
     - 0
   * - slack at 909 ps, layout estimate
     - +8 ps
     - +9 ps

Report lines, tile::

    cells 15987
    registers 4109
    area 6634.336
    PASS: no off-list instance, SLVT 9.1%

Decision: the tile is at 59% of the 27,000 cells that the statement of
work estimates, with ``LANES = 8``, which is already the largest value that
keeps the 66 macros. ``LANES``
stays at 8 and the estimate in the specification (section Size) was
corrected instead. No logic was added.

Not run here: hold, scan, clock trees and any layout.
