R13 and R14: release 1.1, the rounding ECO
==========================================

Release 1.1 rounds the readout half up (Interface, section Output stream;
specification, section Release 1.1). We made it as an ECO on the routed
tile of release 1.0 and left the top's database as it was. R13 is the
sign-off of both ECO configurations in the working build at commit ca209dd,
which also wrote their figures to ``runs/signoff.csv``. R14 is ``make
signoff`` from a clean checkout at commit 46b550c, which rebuilt release
1.0, applied the ECO and signed off both ECO configurations. The figures
below are R14's. R13 gave the same.

The change
----------

The new rule needs the bit below the cut of each lane, which the truncating
readout drops in stage 2. We kept every register of the readout. From a
shift of 1 the shifted value fits in 22 bits, so bit 22 of
``stage3_shifted`` now carries the rounding bit, and at a shift of 0 bit 22
of the lane is folded into bit 21. Stage 4 adds the rounding bit to the low
seven bits and saturates on the carry. So only the cones of bits 21 and 22
of each lane of ``stage3_shifted`` and of ``ro_data`` change, and no flop,
clock gate or port is added.

The first placement of the new cones missed setup by 167 ps on the path
from ``stage3_shifted`` into ``ro_data``. The new synthesis had built the
seven-bit increment as a chain of OR gates, since its own estimate of that
stage left room, and the weak scan flops of ``stage3_shifted`` drove it
with slow edges. Repair of the new cells alone (start cells held as they
were) sized 221 of them, added 29 buffers on setup and 31 on hold, and
left +25.8 ps on the placement estimate. Repair also moves cells off
sagging supply rails, which took 4 start cells out of place, so the ECO
script puts every start cell back where it stood before it legalizes the
new ones.

What changed in the tile
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - count
     - note
   * - register inputs with a new cone
     - 64
     - bits 21 and 22 of ``stage3_shifted`` and the data bits of ``ro_data``
   * - cells added
     - 447
     - the new cones, 29 setup buffers and 31 hold buffers
   * - cells removed
     - 61
     - release 1.0's saturation gates that nothing reads any more
   * - cells resized
     - 1
     - ``_20235_``, reused by the netlist update as an AND5
   * - start cells moved
     - 1
     - ``_20235_`` again, placed with its new loads
   * - nets rerouted
     - 1,063
     - 851 on new or resized cells, the rest neighbours that the detailed
       router moved
   * - placed cells
     - 21,203 to 21,589
     - fill excluded
   * - reference synthesis
     - 15,987 to 16,586 cells
     - the patched RTL's own synthesis, which equiv compares with

The router's netlist update proved 2,456 nets of the new synthesis equal to
nets of the routed tile and took them as they were. The clock tree, the
scan chains, the ports, pins and outline are unchanged, which the frozen
check confirms. The picture ``runs/img/dmac_tile_eco_cells.png`` shows the
added cells alone. They sit between the two weight SRAMs and the bank
pipelines, where the readout logic stands.

Slack before and after
----------------------

Release 1.0 is run R11, release 1.1 is R14. Setup and hold in ps, as the
sign-off reports them.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - tile
     - func
     - SS
     - +33.7
     - +27.1
     - +28.8
     - +28.4
   * - tile
     - func
     - TT
     - +182.7
     - +181.6
     - +16.1
     - +16.2
   * - tile
     - func
     - FF
     - +215.6
     - +214.7
     - +7.1
     - +6.4
   * - tile
     - shift
     - SS
     - +4,399.8
     - +4,398.9
     - +28.8
     - +28.4
   * - tile
     - shift
     - TT
     - +4,587.4
     - +4,586.2
     - +16.1
     - +16.2
   * - tile
     - shift
     - FF
     - +4,687.1
     - +4,685.9
     - +7.1
     - +6.4
   * - top
     - func
     - SS, TT, FF
     - +59.6, +161.7, +212.6
     - the same
     - +27.6, +16.5, +7.9
     - the same
   * - top
     - shift
     - SS, TT, FF
     - +138.9, +387.2, +521.7
     - the same
     - +27.6, +16.5, +7.9
     - the same

The tile's worst setup path is in a bank pipeline after the ECO, not in
the readout: the detailed router moved wires of neighbouring nets, which
cost 6.6 ps there. Flat timing across both levels on the final layouts
gave setup +18.8 ps at SS (release 1.0: +29.7) and hold +6.4 ps at FF (the
same), with every net annotated.

Drop and power
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R11)
     - release 1.1 (R14)
   * - tile power at the workload
     - 34.12 mW
     - 34.19 mW
   * - tile drop
     - 0.42% (limit 1.0%)
     - 0.42%
   * - top power at the workload
     - 163.36 mW
     - 163.65 mW
   * - top drop, worst rail
     - 1.60% (limit 2.0%)
     - 1.60%

Frozen items
------------

The tile keeps ports, pins, pin order, outline, clock tree and placement.
Placement excepts the 61 removed gates and ``_20235_``, which the netlist
update reuses with a new function. Netlist and logic are left out because
the function changes, and base_layers and layers because the new cells and
their wires change the rows and every routing layer from M1 (new vias to
the pins) to M6. A frozen run of our own on the final tile of R13 with
every item and layer listed counted these changes:

.. list-table::
   :header-rows: 1

   * - item
     - changes
   * - base_layers
     - 4,264, fill cells that make room for the new cells
   * - M1, M2, M3
     - 899, 1,011, 983
   * - M4, M5, M6
     - 715, 440, 316
   * - M7
     - 0

The tile has no wiring above M6, which the routing check bounds, so M7 to
M9 are not listed. The top keeps every item and every layer from M1 to M9,
and its figures of change are all 0.

In R13 and R14 the top's final DEF was release 1.0's behind one comment
line that named the release. The sign-off refuses a frozen start whose
content equals the final layout, and the line only got past that test, so
the top's frozen check compared a layout with a copy of itself and could
not fail. Its 18 of 18 items below are R14's and show no more than that.

The top's ECO stage is now a layout step. It first compares the ECO tile's
abstract with release 1.0's in size, obstructions and every pin (name,
direction, use, layer and shapes), and stops on any difference, because
the top's wires end on the old pins. The layout script then reads release
1.0's final DEF onto the kit's LEFs and the new abstract, and writes the
top's database, DEF and netlist. The parasitics stay copies of release
1.0's, since no wire of the top changes. We ran the stage on the abstracts
and layouts of the working build after R16:

- The comparison passed, with 225 pins and obstructions on 12 layers.
- The DEF that the stage wrote is release 1.0's byte for byte, and the
  netlist has the same lines in another order.
- The sign-off refused that DEF as a frozen start (``frozen.start is the
  final layout itself``), so the top's configuration of release 1.1 has no
  frozen table and no ECO targets any more.
- ``make eco-abstract-bad`` moves pin ``bc_a_col[0]`` of a copy of the ECO
  tile's abstract 0.96 um along the edge, and the comparison refuses it:

.. code-block:: text

   differs: pin bc_a_col[0]: only the old abstract has M5 RECT 31.056 97.656 31.08 97.74
   differs: pin bc_a_col[0]: only the new abstract has M5 RECT 30.096 97.656 30.12 97.74

These runs have no run number. Neither ``make signoff`` nor a whole sign-off
of the top has run on the new stage yet.

Sign-off
--------

From the reports of R14:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 62 changes
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS dmac_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       18 of 18 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS dmac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The bench of release 1.1 has twelve runs, the directed run rounding among
them. Mutants: tile 27 of 30 and 15 of 20 in control, top 26 of 30 and 18
of 20, the same mutations that survive in release 1.0 (record of R9, whose
reasons hold for the patched readout as read, not traced again). Coverage
is 100% of lines and branches at both levels. The run rounding fails on
the RTL of release 1.0 at the first readout with a shift of 1
(``make eco-rounding-bad``), and the readout's unit bench fails there on a
lane of value 1 at a shift of 1 (``make eco-readout-unit-bad``).

What was not checked
--------------------

- Accumulators beyond 2^19 cannot be reached from the ports, so the top's
  bench shows rounding only up to there. The readout's unit bench covers
  the rest of the range, up to 2^23 - 1 and down to -2^23, on the RTL
  alone. No netlist runs it.
- The survivors' reasons of R9 were not traced again on the patched
  readout. The readout's own mutants are all caught but the one that holds
  its stage 3 clock gate open.
- Scan shift and four-state simulations ran on the final netlists of R14,
  with every clock gate of the list modelled by the same behavioural model.
- The top's timing reads the new tile's Liberty views, not its netlist.
  Only flat timing reads both netlists.
