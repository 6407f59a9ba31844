R9: surviving mutants of both levels
====================================

The mutants check left six survivors at ``dmac_top`` and eight at
``dmac_tile``. We read the RTL around each one and worked out whether any
input at the top's ports can show it. The tile has no bench of its own. It
is tested where it stands as ``u_tile0``, so a tile mutant is caught only
through ``m_axis`` and ``s_axis_tready``.

None of the fourteen changes a value at the ports. Top 19 changes only the
cycle at which a later configuration header is acted on. No bench case was
added, because no case written from the specification can fail these
mutants. The RTL and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - verdict
   * - top
     - 7
     - ``u_readout.gate_force`` stuck at 1
     - no port difference
   * - top
     - 10
     - ``u_tile3.u_multiply_b.u_gate_stage5`` enable stuck at 1
     - no port difference
   * - top
     - 19
     - encoder and compactor busy left out of ``pipeline_busy``
     - header up to 3 cycles earlier, values unchanged
   * - top
     - 29
     - ``u_clear.row_valid`` on ``index[6]`` instead of ``~index[6]``
     - no port difference
   * - top
     - 98
     - ``u_tile2.cfg_ro_valid_q`` resets to 1
     - no port difference
   * - top
     - 101
     - ``~issue_valid`` stuck at 1 in ``barrier_open``
     - redundant term, no difference
   * - tile
     - 5
     - ``u_multiply_a.stage6_valid`` resets to 1
     - no port difference
   * - tile
     - 12
     - ``u_bank_pipeline2.u_gate_stage7`` enable stuck at 1
     - no port difference
   * - tile
     - 21
     - ``u_readout.u_gate_stage3`` enable stuck at 1
     - no port difference
   * - tile
     - 100
     - ``u_bank_pipeline1.stage6_readout`` stuck at 1
     - no port difference
   * - tile
     - 101
     - ``u_bank_pipeline3.stage8_valid`` resets to 1
     - no port difference
   * - tile
     - 102
     - ``cfg_clear_valid_q`` resets to 1
     - no port difference
   * - tile
     - 103
     - ``u_bank_pipeline3.stage9_valid`` resets to 1
     - no port difference
   * - tile
     - 107
     - ``u_bank_pipeline2.u_gate_stage8`` enable stuck at 1
     - no port difference

The sign-off's proof cuts the macro instances out of the design. For
eleven of these mutants it ends with a counterexample within four cycles,
and for top 19, 98 and 101 it gives no answer. A counterexample on the cut
design can rest on SRAM read data or tile outputs that the real design
never produces, so it does not show a difference at the ports.

Clock gates held open
---------------------

A gate enable held at 1 loads its stage register in every cycle instead of
only behind a valid. Each register below is read only in a cycle in which
it holds the value loaded with its valid, so the extra loads reach no port.

- Top 7. The return stages and the output FIFO rows of ``u_readout``
  clock in every cycle. A FIFO row still writes only on ``return2_valid``,
  which needs all four tile valids at return stage 1, and at those edges
  ``return1_data`` and ``return2_data`` are loaded exactly as in the
  design. ``m_axis_tdata`` loads only on ``out_load``.
- Top 10. ``stage5_delta`` of ``u_tile3.u_multiply_b`` follows the input
  register in every cycle. Stage 6 copies it only when ``stage5_valid`` is
  set, and then it holds the delta loaded with that valid.
- Tile 12 and 100. Both hold the stage 7 gate of one bank open (100 sets
  ``stage6_readout``, which drives only that enable). The bank read data
  changes only at the edge after a read enable, and every read enable sets
  ``stage6_valid`` or ``stage6_readout``, so ``stage7_data`` and with it
  ``row_data`` keep the design's values. ``stage7_row``, ``stage7_list``
  and the take flags change in idle cycles, but stage 8 loads them only
  with ``stage7_valid``, on reset or on a clear row. After a clear row
  ``stage8_valid`` is 0 and the clear writes zeros, so those values reach
  only the write address pins while the write enable is low.
- Tile 107. ``stage8_row`` and ``stage8_sum`` load in every cycle. The bank
  writes ``stage8_sum`` only with ``stage8_valid``, stage 9 copies it only
  with ``stage8_valid``, reset or a clear row, and the forward flags pick
  stage 8, 9 or 10 only when that stage held a valid update.
- Tile 21. Readout stage 3 loads in every cycle. ``ro_data`` takes it on
  ``stage3_valid``, when both designs hold the row loaded with
  ``stage2_valid``, and also on reset and on clear rows, when ``ro_data``
  differs while ``ro_valid`` is low. The Interface (section Tile ports)
  defines ``ro_data`` only while ``ro_valid`` is high, and the top takes a
  tile row into its output FIFO only when all four ``ro_valid`` were high,
  so ``m_axis`` never shows it.

Reset values inverted
---------------------

A tile is reset only by the top's synchronized ``rst_n``, registered once
at the top (``tile_rst_n``) and once in the tile (``rst_n_q``), and the
top's clear sequence starts in the first cycle after the top's reset. A
register that resets to 1 acts during the reset and at the first edge
after the tile's reset falls. No update, readout request or weight write
can reach the tile then, because the lists, the broadcast registers and the
tile's input valids are reset and the parser takes no beat until the clear
has finished.

- Tile 101. Bank 3 writes ``stage8_sum`` to ``stage8_row`` in each reset
  cycle and at the first edge after. In a trace of ``reset_random`` on a
  copy of the RTL with this change in every bank, the last such write
  (row 12) fell one edge before the clear wrote row 0, and rows 0 to 63
  were then cleared in order. Every row is zero when the clear ends, as in the design.
- Tile 103. ``stage9_valid`` stays high in reset and one cycle after. It
  feeds only the stage 9 forward compare of an update at stage 6, and
  there is none, and the stage 10 gate.
- Tile 5. The product register of list A loads once more at the first edge
  after reset. Each update's product is loaded at the edge on which that
  update enters stage 7, so the extra value is replaced before any bank
  adds it.
- Tile 102. ``cfg_clear_valid_q`` is high in reset and one cycle after,
  so each bank writes zeros to row ``cfg_clear_row_q`` before the clear
  sequence writes zeros to every row. It also opens gates that reset
  already opens and loads ``ro_data`` while ``ro_valid`` is low.
- Top 98. Tile 2 reads one bank row at the end of its reset and raises
  ``ro_valid`` for one cycle. The top's readout writes a row only when the
  four ``ro_valid`` are high in one cycle, and the other tiles have no
  request in flight, so the lone valid is dropped at return stage 2.

Clear rows in the second half
-----------------------------

With top 29 the tiles get rows 0 to 63 while ``index`` runs from 64 to
127 instead of 0 to 63. The delta store words and the fall of ``busy``
keep their cycles, so ``s_axis_tready`` and the barrier are unchanged.
Row 63 now leaves in the last busy cycle and is written four edges later.
After a clear packet or a core reset the parser starts at beat 0 of a
packet and issues at most one data beat per cycle. An update to row 63
(positions 252 to 255) comes from beat 31 of a frame and so reaches a bank
more than 40 cycles later, and a readout reads row 63 about 1,000 cycles
after it starts. Both still find the row cleared.

Barrier terms
-------------

Top 101 drops ``~issue_valid`` from ``barrier_open``. ``issue_valid`` is
set at the edge after a data pop, and the same edge loads ``drain`` with 6,
so the barrier is already closed by ``drain`` whenever ``issue_valid`` is
high. Core reset clears both. The term is redundant.

Top 19 leaves ``encoder_busy`` and ``compactor_busy`` out of
``pipeline_busy``. For the last data beat, popped in cycle ``c``,
``busy_seen`` is then high in ``c+2`` (from ``issue_valid``) and again only
once a list or the broadcast is busy. ``drain`` is reloaded at ``c+3`` and
reaches 0 in ``c+9``. A survivor of that beat is written into its list at
edge ``c+8`` (encoder write stage ``c+4``, compactor queue ``c+5``,
working beat ``c+6``, push register ``c+7``), so the list is busy in
``c+8`` and ``busy_seen`` is high in ``c+9``. The barrier stays closed
with no cycle to spare, and every header behind survivors is acted on in
the design's cycle.

When the last beats have no survivors, the encoder is the last busy unit
and the mutant acts on the header up to 3 cycles earlier. We traced three
bench runs and a one-off case of frames that end in beats without
survivors on the design and on a copy of the RTL with the change:

.. list-table::
   :header-rows: 1

   * - trace
     - headers
     - cycle of each header, design against top 19
   * - ``short_frames``
     - 38
     - the same
   * - ``config``
     - 27
     - the same
   * - ``reset_core``
     - 66
     - the same
   * - readout after 9 beats without survivors
     - 1
     - 12 and 10 cycles after the last data pop
   * - readout after 10 and after 11 such beats
     - 2
     - 12 and 9 cycles after the last data pop

Every trace ended in BENCH PASS with both designs.

Nothing is left in the encoder or the compactor at that point, so the
outputs keep their values and only move by those cycles. The Interface
(section Barrier) says that a header is acted on after every earlier
update is written and gives no cycle count, so a bench written from it
cannot fail this mutant.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off bench, dmac_top, 11 runs
     - pass, 2.9 s of simulation (``rtl_simulation_s``), 45 s for the check
   * - sign-off mutants, dmac_top
     - 26 of 30 caught (2 more proved equivalent), 18 of 20 in control
   * - sign-off mutants, dmac_tile
     - 27 of 30 caught, 15 of 20 in control

The draw was the same as in the last run at both levels, and so were the
survivors.

Open points
-----------

- The bench compares values and the handshake rules, not the latency from
  a header to its effect. Top 19 shows only there.
- Without the encoder and compactor terms, the drain count ends in the
  same cycle in which the lists report the last beat's survivors, so
  ``drain`` alone covers the encoder and the compactor with no margin. A
  stage added between the encoder and the lists would need
  ``encoder_busy`` and ``compactor_busy``.
- The reasons above rest on reading the RTL and on the traces named. No
  formal proof on the uncut design was made. They assume ``scan_en`` at
  0, as the sign-off holds it.
