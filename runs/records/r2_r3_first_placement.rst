R2 and R3: first placement of the tile and the top
==================================================

The tile was floorplanned at 52% utilization (137.05 x 97.74 um, ports on
the north edge, the 12 bank macros along the west, east and south edges
with their pin edges facing the logic, the two weight macros by the
ports), its flip-flops swapped for scan flops and stitched by location
into two chains of 2,054 and 2,055 after global placement. The top was
floorplanned as an L of 437.51 x 291.60 um on the tile's abstract, with
the four tiles 11.99 um apart and its ten macros in two columns between
``u_tile0`` and the notch.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 dmac_tile
     - R3 dmac_top
   * - utilization at start / placed
     - 52.1% / 56.0%
     - 58.4% (tiles included)
   * - WNS / TNS at SS, func
     - +28.9 / 0 ps
     - +54.2 / 0 ps
   * - scan chains
     - 2
     - 12 (8 through the tiles)
   * - trial global route overflow
     - 0
     - 46 to 292

Worst tile path, in the bank's add stage as expected::

    Startpoint: u_bank_pipeline1.stage7_list$_DFF_P_
    Endpoint: u_bank_pipeline1.stage8_sum[95]$_DFF_P_

Worst top path: ``m_axis_tready`` into the readout's row reservation, then
``read_row[1]`` to ``m_axis_tdata[19]`` at +96.8 ps.

Both levels are within the phase target of -45 ps. The top was placed on
a netlist synthesized with the tile as a black box and timed against a
tile view from the placed tile with ideal clocks, so its slack is an
estimate until the tile is routed.

Open after these runs: the top's overflow sits in the 12 um channel
between ``u_tile0`` and ``u_tile1`` on the horizontal layers, where all
four tiles' buses meet. Lowering the top's placement density to 0.45
helped. A partial placement blockage there failed legalization and was
dropped. Hold and detailed routing were not run.
