R17: surviving mutant tile 21 on the readout of release 1.1
============================================================

Release 1.1 carries the rounding bit of each lane in bit 22 of
``stage3_shifted`` (specification, section Release 1.1). The record of R9
explained the survivor that holds the readout's stage 3 clock gate open by
reading the RTL of release 1.0. We traced it again on the patched readout,
in simulation, to find out whether it changes a value at any port of the
tile or the top.

The mutation
------------

The mutant ties the enable of ``u_readout.u_gate_stage3`` to 1 in place of
``stage2_valid | reset | clear`` (``dmac_tile_readout.v``, line 91). In the
draw of release 1.1 it is number 24 of the tile's mutants, where the draw
of release 1.0 in R9 numbered it 21. Number 21 of release 1.1 inverts
``readout_hit`` in ``u_bank_pipeline2`` and is caught. We took the mutation
from the mutants report of the last full sign-off of
``signoff/dmac_tile_eco.toml``, whose source inputs have the same hashes as
the patched sources of release 1.1. Its proof, on the tile with the macros
cut out, ends with a counterexample in the first frame. That proof compares
every output in every cycle, so a difference of ``ro_data`` while
``ro_valid`` is low is enough to keep the mutant.

With the gate open, ``stage3_negative`` and ``stage3_shifted`` load at
every edge instead of only behind ``stage2_valid``, reset or clear. No
other register changes its enable.

What we ran
-----------

We copied the patched RTL and bench twice, tied the enable to 1 in one
copy, and compiled both with a probe module of our own beside the bench.
At each falling clock edge the probe writes ``ro_valid`` and ``ro_data`` of
the four tiles, ``m_axis_*`` and ``s_axis_tready`` of the top, and stage 3
of ``u_tile0``. The copies and the probe stay in the build folder and are
not committed. The bench and its cases are unchanged.

- T1 runs the twelve bench runs in Verilator with the sign-off's plusargs,
  the random start of ``reset_random`` and the all-ones start of
  ``reset_ones`` among them, on the design and on the mutant.
- T2 runs the same twelve runs in the four-state simulator.
- T3 sets the design's readout and the mutant's side by side for 2,000,000
  cycles on each of three seeds. It drives new bank rows in every cycle,
  requests back to back, dense and sparse, shifts from 0 to 31, and reset
  and clear runs of one cycle or more. It stops on any difference of
  ``ro_valid`` and on any difference of ``ro_data`` while ``ro_valid`` is
  high.

Every run of T1 and T2 ended in BENCH PASS on both copies, and T3 passed
on all three seeds.

Results
-------

T1, design against mutant. The port column counts cycles in which
``m_axis_*``, ``s_axis_tready``, any ``ro_valid``, or an ``ro_data`` with its
``ro_valid`` high differ. The idle column counts tile cycles in which
``ro_data`` differs while ``ro_valid`` is low. A stalled cycle has
``m_axis_tvalid`` high and ``m_axis_tready`` low.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - stage 3 of tile 0 differs
     - port
     - idle
     - stalled
   * - ``workload``
     - 10,729
     - 7,491
     - 0
     - 0
     - 0
   * - ``peak``
     - 7,849
     - 4,619
     - 0
     - 0
     - 0
   * - ``config``
     - 33,385
     - 20,421
     - 0
     - 4
     - 2,722
   * - ``readout_stall``
     - 14,377
     - 4,395
     - 0
     - 4
     - 3,529
   * - ``short_frames``
     - 31,397
     - 6,483
     - 0
     - 20
     - 0
   * - ``reset_core``
     - 44,315
     - 5,002
     - 0
     - 4
     - 102
   * - ``reset_stream``
     - 20,551
     - 13,600
     - 0
     - 4
     - 0
   * - ``reset_cross``
     - 101,282
     - 1,657
     - 0
     - 12
     - 0
   * - ``reset_random``
     - 9,092
     - 3,532
     - 0
     - 6
     - 0
   * - ``reset_ones``
     - 9,052
     - 3,353
     - 0
     - 4
     - 0
   * - ``reset_packet_cut``
     - 57,837
     - 32,779
     - 0
     - 0
     - 0
   * - ``rounding``
     - 43,451
     - 6,534
     - 0
     - 0
     - 0

T2 gave 0 in the port column of every run as well, and 56 idle tile
cycles. In T1 and T2 every idle difference lasted one cycle and followed
the first edge of a clear sequence or of a reset. One case from T1 is
``readout_stall``, where the clear after the readout reaches the readout of
tile 0. At the clear's first edge the design's ``ro_data`` keeps
``0000362c1d460000``, the last row, while the mutant's takes
``000a001a62001409`` from the bank row that its stage 3 had followed. Both
have ``ro_valid`` low, and one edge later both show ``000a001a62001409``.

T3, the readout alone:

.. list-table::
   :header-rows: 1

   * - seed
     - valid rows, all equal
     - idle cycles that differ
     - differences that start at the first edge of a reset or clear run
     - differences beyond one cycle, all after a reset or clear of one cycle
     - longest, cycles
   * - 1
     - 863,005
     - 35,914
     - 8,136 of 8,136
     - 2,071
     - 126
   * - 2
     - 822,583
     - 38,401
     - 8,226 of 8,226
     - 2,133
     - 142
   * - 3
     - 881,628
     - 34,927
     - 7,797 of 7,797
     - 1,967
     - 148

Why no port shows it
--------------------

The mutant cannot change a value at the top's ports, nor ``ro_valid`` or
a valid ``ro_data`` at the tile's.

- The valids of the readout do not read stage 3, so ``ro_valid`` is the
  same in both designs.
- ``stage3_valid`` is high only in the cycle after ``stage2_valid``. At
  the edge between them both designs load stage 3 from the same
  ``shifted_next``, since the bank rows, ``stage2_bank`` and
  ``stage2_shift`` lie outside the change. So every row that ``ro_data``
  takes behind ``stage3_valid`` is the same.
- The output gate also opens for reset and clear. At the first edge of
  such a run with ``stage3_valid`` low, the design's ``ro_data`` takes the
  row that stage 3 held since its last load, and the mutant's takes the row
  that its stage 3 followed since. ``ro_valid`` is low after that edge. The
  design loads stage 3 at the same edge, so the next load of ``ro_data`` is
  equal. The clear sequence sends 64 rows in consecutive cycles, and
  ``rst_n`` is held low for at least eight core cycles (Interface, section
  Resets), so the difference lasts one cycle. Only a reset or clear of one
  cycle, which the top never sends, keeps it until the next load (T3).
- The Interface (section Tile ports) defines ``ro_data`` only while
  ``ro_valid`` is high.
- The top writes a row into its output FIFO only on ``return2_valid``,
  which needs the four ``ro_valid`` high in one cycle, and the row holds
  ``ro_data`` of that cycle. ``m_axis_tdata`` loads only from FIFO rows.

Back-pressure cannot make stage 3 hold a row. The tile has no ready input,
and a request captured at edge ``k`` gives its row after edge ``k+4`` for
one cycle (Interface, section Tile ports). The top's readout issues a row
read only while the output FIFO has room for it, counting the rows in
flight, so a low ``m_axis_tready`` stops reads before they reach a tile.
In T1 stage 3 of tile 0 carried a valid row in 460 stalled cycles of
``config`` and 161 of ``readout_stall``, and in 1,327 and 478 cycles in
which all four FIFO rows were reserved. All of those rows were equal in
both designs. We found no case in which stage 3 must hold while its input
changes, because the RTL has none.

Outcome
-------

The mutant shows at no port of the top and at no defined value of the
tile. It shows only at the tile's ``ro_data`` while ``ro_valid`` is low,
for one cycle after the first edge of a clear or a reset. A bench written
from the specification cannot fail it. The bench of release 1.1 is locked
for the 1.2 GHz grade and is not changed, and the RTL and the draw are
unchanged. The reason of R9 for this mutant holds on the patched readout.

What was not checked
--------------------

- We did not write a case of our own for the top. The bench's stalls in
  ``config``, ``readout_stall`` and ``reset_core`` and the readout alone in
  T3 stand in for it.
- No formal proof on the uncut design was made. The reasons assume
  ``scan_en`` at 0, as the sign-off holds it. With ``scan_en`` high the
  gate is open in both designs.
- We did not run the mutants check again. The other survivors of release
  1.1 were not traced here.
