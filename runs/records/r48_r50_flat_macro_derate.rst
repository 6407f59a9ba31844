R48 to R50: the macro derate in flat timing, and release 3.0 released
=====================================================================

Flat timing (``make flat-timing``, ``scripts/flat_timing.tcl``) links both
levels' final netlists with the top's functional constraints. Those
derate the top's own SRAM views (``fakeregfile_128x64``,
``fakeregfile_64x64``) by 0.90 early and 1.10 late, as the specification's
targets table asks of the typical-only macro views, and cannot name the
tile's weight SRAM view, ``fakeram_256x64``: the top's own sessions read
the tile as an abstract and load no such view. The flat run links the
tile's netlist and so times the eight weight SRAMs of the four tiles, but
with the design's 0.95/1.05 alone, where the tile's own constraints give
them 0.90/1.10. The flat figures of release 3.0 up to R47 came from that
looser setup.

Two commits change the flat run. 8f3b011 makes it read back the derates
that the timer holds, as it writes its constraints
(``macro_derate.rpt`` beside the paths), and fail when an instance of any
macro view's cell carries less than 10% on its cell delays, early or late,
for clock or data, rise or fall. 6e7ed0f derates every cell of every macro
view that the run reads (the Makefile's list) by 0.90 and 1.10 ahead of
the constraints, and adds a sixth fault to ``make flat-timing-bad``: a
copy of the top's constraints that sets the weight SRAMs back to
0.95/1.05 must fail with "lack the 10% macro derate". The top's
constraints are unchanged, and nothing that a layout stage reads changed.

R48: release 3.0 on this machine, and the check before the mend
----------------------------------------------------------------

``make signoff`` from a clean clone at 61e6792 (release 3.0 as R47 left
it), 8 threads, 3,295 s (R49 ran beside it for the last half): SIGNOFF
PASS dmac_tile_lp (29 items) and SIGNOFF PASS dmac_top_lp (30 items,
levels and record among them), every project check passed, and every
sign-off figure equal to R46's (tile 32.491 mW, top 155.43 mW, own logic
6.452 mW, setup +41.6 and +57.1 ps at SS, hold +6.9 and +8.0 ps at FF).

On R48's final layouts the flat script of 8f3b011 (the check without the
mend) failed at both corners: "8 of 66 macro instances lack the 10%
macro derate", ``u_tile0/u_weight_a.u_macro`` to
``u_tile3/u_weight_b.u_macro``, each at 0.950 early and 1.050 late; the
other 58 were at 0.900 and 1.100. The script of 6e7ed0f passed there with
66 of 66. The mend's fault, run by hand on R48's layouts at SS, failed as
it must.

.. list-table:: Flat timing on R48's final layouts, ps
   :header-rows: 1

   * - figure
     - before the mend (weight SRAMs at 5%)
     - with the mend (every macro at 10%)
   * - setup WNS at SS (inside a tile)
     - +36.7
     - +36.7
   * - setup at SS across the tiles, output stream
     - +160.0, +78.0
     - +160.0, +78.0
   * - hold WNS at FF (inside a tile)
     - +7.3
     - +7.3
   * - hold at FF across the tiles, output stream
     - +48.7, +88.3
     - +48.7, +88.3
   * - worst setup path from a weight SRAM, SS
     - +537.4
     - +526.5
   * - worst hold path from a weight SRAM, FF
     - +199.9
     - +189.0
   * - worst setup and hold path into a weight SRAM
     - +320.3 (SS), +16.9 (FF)
     - +320.3, +16.9

The derate takes about 11 ps from each path out of a weight SRAM, as the
5% more of its 218 ps read predicts, and none of those paths sets a
worst figure, so the flat WNS stays as it was. The paths into the SRAMs
end at their setup and hold checks, which the cell delay derate does not
scale, in the flat run as in the tile's own constraints. The weight-path
figures come from the flat script with a query of the worst path from and
to the ``fakeram_256x64`` instances added at its end, run by hand.

R49: make signoff with the mend
-------------------------------

``make signoff`` from a clean clone at 6e7ed0f, 8 threads, 3,213 s (R48
ran beside it for the first half): SIGNOFF PASS dmac_tile_lp (29 items)
and SIGNOFF PASS dmac_top_lp (30 items, levels and record among them),
with every sign-off figure equal to R48's and R46's, and both final DEFs
byte-equal to R48's. Every project check passed. Excerpts of both
reports are in ``runs/signoff/dmac_tile_lp.txt`` and
``runs/signoff/dmac_top_lp.txt``.

Flat timing with the mend, on R49's final layouts:

- SS: setup WNS +36.7 ps (inside a tile; across the tiles +160.0 ps,
  output stream +78.0 ps), hold +20.5 ps, 66 of 66 macro instances at the
  10% derate: PASS.
- FF: setup +225.4 ps, hold WNS +7.3 ps (inside a tile; across the tiles
  +48.7 ps, output stream +88.3 ps), 66 of 66 at the derate: PASS.

Inside a tile the flat setup reads 4.9 ps less than the tile's own
sign-off (+41.6 ps at SS) and the flat hold 0.4 ps more (+6.9 ps at FF).

``make flat-timing-bad`` in R49's checkout after the sign-off, at its
thread count: the hold, delay, unannotated, missing and macro_derate
faults each failed the flat run as listed. The period fault stopped on
its own pattern, which had matched nothing since the constraints set the
core period as a variable; 60bf2f6 mends the pattern, and the mended
fault, run by hand on R49's layouts, failed the flat run with setup WNS
-266.3 ps at SS. ``make flat-timing-bad`` is run by hand: neither
``make signoff`` nor CI runs it.

A probe of the flat run on R49's layouts with the weight SRAM's view left
out of its list found that the run linked those SRAMs as empty boxes,
neither timed nor derated, and passed. 05e58e3 makes it fail on a cell
connected without a view ("cells connected without a view:
fakeram_256x64 (8 instances)" there). With that script and the whole list
the flat run on R49's layouts gave R49's figures at both corners, and
each of the six faults failed as listed (run by hand, not through make).

R50: make release
-----------------

``make release`` in R49's checkout at 6e7ed0f after its ``make signoff``,
4,086 s, rc 0: the sign-off with the release bars (``--release``) gave
SIGNOFF PASS dmac_tile_lp (29 items) and SIGNOFF PASS dmac_top_lp (30
items), every figure equal to R49's but the RTL simulation's seconds.
Release 3.0 is commit 6e7ed0f; the later commits change the flat timing
faults' period pattern (a test that neither build runs), add the flat
run's check for cells without a view (above), and change documents.
