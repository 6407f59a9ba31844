R4: clock trees and routing of both levels
==========================================

Both levels were taken through clock tree synthesis, routing, fill,
extraction and the GDS merge. The runs below decided the flow's settings.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS setup, SS
     - hold, FF
     - overflow
     - router DRC
   * - dmac_tile
     - cts
     - +30.0 ps
     - +9.2 ps
     -
     -
   * - dmac_tile
     - final
     - +29.7 ps
     - +8.1 ps
     - 0
     - 0
   * - dmac_top
     - cts
     - +21.2 ps
     - +9.3 ps
     -
     -
   * - dmac_top
     - final
     - +67.9 ps
     - +9.0 ps
     - 0
     - 0

SRAM clock pins (DR-11)
-----------------------

Wiring the SRAM clock pins straight onto the register tree's nets gave
250 to 340 ps of slew. A buffer at the pin with a long input wire loaded
the trunk and spread the flip-flop latencies over 217 to 290 ps. The flow
now places two buffers per pin, one at the nearest load of an ungated tree
net and one beside the SRAM, choosing among candidate nets by a fitted
wire model (59 ps + 0.37 ps/um, 1.7 ps error) and the timer. Every SRAM
clock pin lands within 5 ps of its launching flip-flops at both levels,
and the tile's hold buffers at the tree stage fell from 3,318 to 1,482.

Global routing of the tile
--------------------------

The overflow sat at the corners of the weight SRAMs' pin edges. A uniform
adjustment of 0.25 left 3 overflows. M4 and M6 at 0.15 cleared them, and
once each SRAM had its own M5 straps, M3 and M5 at 0.2 kept 0.

Router violations beside SRAMs
------------------------------

14 router violations came from SRAMs standing 10 to 32 nm apart, which
breaks the wide-metal spacing between their obstructions. A spacing of
0.1 um between SRAMs in the floorplan removed them.

Channel congestion at the top
-----------------------------

Global routing gave 1,065 overflows, all at x = 80 to 140 um in the channel
between ``u_tile1`` and ``u_tile0``. About 445 tile nets and the readout
of ``u_tile2`` and ``u_tile3`` enter it at its east mouth, where 698
flip-flops and their buffers had been placed. Each tile pin has its own
net, so reordering pins could not lower the demand. Region adjustments of
0 made it worse (2,153). A soft placement blockage over the channel's
east 60 um took it to 1 overflow, and horizontal adjustments of 0.1 to 0.
A 90 um blockage left 6 and cost setup. Pins on the notch edges gave 140
router violations until they were pulled 0.1 um inside the edge.

Hold in shift mode at the top
-----------------------------

The first top sign-off missed hold in shift at FF by 1.8 ps, from
``scan_in[10]`` to ``u_readout.g_row[3].data[55]/SI``. Functional mode
holds the scan inputs constant, so repair never saw the path. The tree,
route and final stages now time func and shift at both corners, and the
top's hold passes at +8.4 ps.

Flat timing across both levels
------------------------------

The project's flat timing read both final netlists with each tile's SPEF
under its instance.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - across the tile edge, setup / hold
     - tile minus top register latency
   * - SS, max RC
     - +35.1 ps
     - +28.9 ps
     - +152.6 / +92.6 ps
     - -7.7 to +11.0 ps
   * - FF, min RC
     - +214.1 ps
     - +7.1 ps
     - +462.1 / +46.1 ps
     - -3.4 to +8.6 ps

The top's registers next to the tiles are balanced to the tile's
insertion delay within 12 ps (DR-10). About 2,770 hold buffers remain in
the tile and 2,540 at the top.

Not judged here: drop and DRC, which the sign-off runs of R5 cover.
