R10: the top's static drop
==========================

At R8 the top read 7.02% on VSS and 6.79% on VDD against its 2.0% share,
and every other check passed. Two causes stood behind the figure, and we
fixed both.

SRAM power
----------

The sign-off adds the specification's power of each SRAM to the power
that its Liberty view states. The kit's views carry placeholder tables,
1.345 pJ on each edge of every clock pin whether or not the macro is
accessed, and 128.9 uW of leakage. A ``fakeregfile_64x64`` therefore
counted about 7.4 mW instead of 1.5 mW, and a tile 113.05 mW instead of
34.12 mW.

The sign-off now reads copies of the three SRAM views that
``scripts/sram_power_views.py`` makes at build time, with every power
group removed and the timing, pins and areas unchanged. ``make
sram-view-timing`` times every path into and out of the SRAMs on both
final layouts at the slow, typical and fast corners with the kit's views
and with the copies, and the reports are the same::

    dmac_tile slow: same SRAM timing, worst slack max 29.7442
    dmac_tile typical: same SRAM timing, worst slack max 162.8592
    dmac_tile fast: same SRAM timing, worst slack max 200.3309
    dmac_top slow: same SRAM timing, worst slack max 58.1591
    dmac_top typical: same SRAM timing, worst slack max 161.0443
    dmac_top fast: same SRAM timing, worst slack max 212.4558

``make sram-view-timing-bad`` shows the comparison refusing a view whose
constraints were changed. With the stated powers the tile reads 34.12 mW
(24.10 mW of SRAMs) and the top 163.36 mW.

Grid and bumps
--------------

With the stated powers the first grid still missed, at 2.05% (VDD) and
2.12% (VSS) with a bump every 21.6 um per rail, and at 3.83% and 4.24%
with the 43.2 um array. The analysis takes each tile's 48.7 mA at the
tile's centre, on its M6 pins there, so the top's grid must carry a whole
tile's current from one point to the bumps around it::

    fail drop/VDD: 3.8274 % (at most 2), 26.8 mV at u_tile3 (367.71, 48.597)
    fail drop/VSS: 4.2399 % (at most 2), 29.7 mV at u_tile2 (218.67, 48.981)

We tried each grid on the routed top by rebuilding only its power grid in
a scratch copy of the final database and running the sign-off's power and
drop checks on it, with each tile at 34.12 mW. These runs are trials and
not sign-off runs.

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - VDD
     - VSS
   * - first grid: M7 every 10.8 um, M8 and M9 1.6 um every 21.6 um
     - 21.6 um
     - 2.05%
     - 2.12%
   * - first grid
     - 43.2 um
     - 3.83%
     - 4.24%
   * - M7 over the tiles every 5.4 um, M8 and M9 2.0 um every 10.8 um
     - 43.2 um
     - 1.99%
     - 1.92%
   * - same, M7 over the tiles 0.8 um wide
     - 43.2 um
     - 1.74%
     - 1.86%
   * - M7 over the tiles every 5.4 um, M8 and M9 2.0 um every 7.2 um
     - 43.2 um
     - 1.53%
     - 1.60%

M8 and M9 can be no wider than 2.0 um in the kit, so the last grid adds
straps instead. It touches only the two power layers above the signals and
leaves M7 over the tiles at its width, which keeps the top's routing over
the tiles as it was. We adopted it with the 43.2 um array, so the finer
array was not needed. The tile's feed points moved with the top's M7
straps and are now read from both final DEFs (``make power-sources``),
450 points a rail in place of 234.

Result
------

The top was rebuilt from the floorplan with the adopted grid, and run R11
(``make signoff`` from a clean checkout at be3b243) signed off both levels
with the committed feed points. Setup slack at SS fell from +71.7 ps to
+59.6 ps, since M7 over the tiles is twice as dense, and hold at FF is
+7.9 ps::

    drop/VDD 1.5289 % (at most 2), 10.7 mV at u_tile1 (69.63, 48.597)
    drop/VSS 1.598 % (at most 2), 11.2 mV at u_tile2 (218.67, 48.981)
    drop/VDD 0.41629 % (at most 1), 2.91 mV at sram_clock_buffer_0 (10.854, 26.73)
    drop/VSS 0.42214 % (at most 1), 2.96 mV at sram_clock_buffer_4 (10.854, 83.16)

.. list-table::
   :header-rows: 1

   * - level, rail
     - R6 and R8
     - stated powers, first grid, 21.6 um bumps (R10)
     - adopted grid, 43.2 um bumps (R11)
     - R11 layout with the kit's SRAM power, for information
   * - ``dmac_tile``, VDD
     - 0.96% (worst rail)
     - 0.43% (worst rail)
     - 0.42%
     - 0.58%
   * - ``dmac_tile``, VSS
     -
     -
     - 0.42%
     - 0.58%
   * - ``dmac_top``, VDD
     - 6.79%
     - 2.05%
     - 1.53%
     - 5.06%
   * - ``dmac_top``, VSS
     - 7.02%
     - 2.12%
     - 1.60%
     - 5.29%

The last column keeps the kit's SRAM views with the stated powers added,
as at R8, and counts each tile at its 113.05 mW. It ran on a build whose
final DEFs are byte for byte those of R11. It is an estimate for
information and is not signed off. Every figure here rests on the stated
SRAM powers and the typical-only SRAM views, so all of them are estimates.

Not run or not measured
-----------------------

- The 21.6 um array was not tried on the adopted grid.
- We did not measure how the drop splits between the layers. The budget
  in the specification, section IR drop, is a plan, checked only by the
  total.
- The bump pitch and the 8 um pad are a requirement on the chip and are not
  confirmed by a package.
