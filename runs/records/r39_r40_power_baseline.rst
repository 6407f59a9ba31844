R39 and R40: the power baseline of release 3.0
===============================================

Release 3.0 cuts the logic's power on the workload by 15% against
release 1.1 (specification, section Release 3.0). Before any change we
measured where release 1.1's power goes (R39), and where it goes once
release 2.2's RTL is laid out with release 3.0's flow (R40), so that each
change answers a measured cause and is judged against a figure of the
same stage.

R39: release 1.1 rebuilt from its release commit
------------------------------------------------

``make signoff`` in a clone at 46b550c, 651 s. The tile's, the top's and
the ECO's final DEFs equal R37's, which equal R14's (the ECO top's differs
only by a comment line that a later commit added). The tile's sign-off
run gives SIGNOFF FAIL on the lock alone, since the reference copy of the
bench now holds release 2.2's plain files, and the top's run was then
skipped by that commit's make signoff, so it was started by hand in the
same checkout (``signoff run signoff/dmac_top_eco.toml -j 4``). It fails
the lock and, through the tile's report, the levels check. Every power
figure equals R14's: tile 34.190 mW, top 163.648 mW. The workload's
stimulus of that run is the checksum that ``make cases-check`` holds.

``scripts/power_breakdown.py`` read both sign-off runs (their
``report.json``, ``power/instances.tsv`` and ``activity/activity.tcl``)
and the final netlists. Its sums by class equal the sign-off's groups to
the microwatt at both levels.

.. list-table:: Groups, mW (R39)
   :header-rows: 1

   * - level
     - total
     - macros
     - logic
     - clock network
     - registers
     - combinational
     - leakage
   * - ``dmac_tile``
     - 34.190
     - 24.103
     - 10.087
     - 2.429
     - 3.967
     - 3.691
     - 0.019
   * - ``dmac_top``
     - 163.648
     - 155.777
     - 7.871
     - 2.467
     - 3.863
     - 1.541
     - 0.034

The top's macros are its four tiles at 34.190 mW each and its ten SRAMs
at 19.015 mW, so its own logic is 7.871 mW.

Units
~~~~~

Registers and clock gates go to the unit in their names, clock buffers
are split over the clock pins below them, and a combinational cell goes to
the unit whose registers and macros its output cone reaches most.

.. list-table:: Logic power by unit, mW (R39)
   :header-rows: 1

   * - level
     - unit
     - registers
     - clock buffers
     - combinational
     - logic
   * - tile
     - each ``u_bank_pipelineN`` (4)
     - 0.73 to 0.76
     - 0.28 to 0.29
     - 0.38 to 0.40
     - 1.40 to 1.46
   * - tile
     - ``u_multiply_a``, ``u_multiply_b``
     - 0.35, 0.36
     - 0.14, 0.14
     - 0.58, 0.58
     - 1.09, 1.09
   * - tile
     - the tile's port registers
     - 0.22
     - 0.14
     - 0.14
     - 0.50
   * - tile
     - ``u_readout``
     - 0.07
     - 0.06
     - 0.31
     - 0.44
   * - tile
     - the twelve bank SRAM wrappers
     - 0
     - 0.65
     - 0.54
     - 1.19
   * - top
     - ``u_broadcast``
     - 1.06
     - 0.46
     - 0.22
     - 1.73
   * - top
     - ``u_encoder``
     - 0.32
     - 0.60
     - 0.51
     - 1.44
   * - top
     - ``u_compactor``
     - 0.69
     - 0.29
     - 0.23
     - 1.21
   * - top
     - ``u_parser``
     - 0.62
     - 0.25
     - 0.09
     - 0.96
   * - top
     - ``u_stream_in``
     - 0.54
     - 0.25
     - 0.16
     - 0.95
   * - top
     - ``u_readout``
     - 0.39
     - 0.29
     - 0.11
     - 0.79
   * - top
     - ``u_list_a``, ``u_list_b``
     - 0.12, 0.11
     - 0.11, 0.10
     - 0.06, 0.06
     - 0.29, 0.29

Registers clocked while they hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each register the activity gives the share of cycles with a clock
edge at its pin and the share with a change at its output. The power
spent while holding is the flop's internal power and its share of the
tree above it, times the share of clocked cycles without a change. It is
5.15 mW at the top and 3.13 mW in the tile. A bit that loads its old value
counts as holding, so the figure is an upper bound of what an enable can
save.

.. list-table:: The largest holding groups (R39)
   :header-rows: 1

   * - level
     - register
     - bits
     - clock
     - hold
     - mW
   * - top
     - ``u_compactor.queue``
     - 360
     - ungated
     - 97.5%
     - 0.637
   * - top
     - ``u_stream_in.fifo_word``
     - 536
     - ungated, ``isp_clk``
     - 97.2%
     - 0.496
   * - top
     - ``u_broadcast.tile_weight_data``
     - 256
     - ungated
     - 99.4%
     - 0.495
   * - top
     - ``u_parser.thresholds``
     - 256
     - ungated
     - 100%
     - 0.476
   * - top
     - ``u_readout.m_axis_tdata`` (port register)
     - 64
     - ungated
     - 97.1%
     - 0.131
   * - top
     - ``u_broadcast.stage1_weight_data``
     - 64
     - ungated
     - 99.4%
     - 0.122
   * - top
     - ``u_compactor.work_deltas``
     - 72
     - ungated
     - 89.1%
     - 0.121
   * - top
     - ``u_parser.weight_data``, ``issue_data``
     - 64, 64
     - ungated
     - 99.4%, 89.0%
     - 0.120, 0.110
   * - tile
     - ``u_multiply_a.product``, ``u_multiply_b.product``
     - 136, 136
     - gated at 70%
     - 56%
     - 0.156, 0.153
   * - tile
     - ``cfg_wr_data_q`` (port register)
     - 64
     - ungated
     - 99.4%
     - 0.141
   * - tile
     - each bank's ``stage7_data``, ``stage8_sum``, ``stage9_sum``,
       ``stage10_sum`` (16 groups)
     - 192 each
     - gated at 37%
     - 55%
     - 0.11 to 0.12 each
   * - tile
     - ``u_multiply_a.stage6_weight``, ``u_multiply_b.stage6_weight``
     - 64, 64
     - gated at 70%
     - 99.5%
     - 0.107, 0.111

Clock cells
~~~~~~~~~~~

.. list-table:: Clock network by cell group, mW (R39)
   :header-rows: 1

   * - group
     - tile cells
     - tile mW
     - top cells
     - top mW
   * - tree buffers BUFx12f
     - 142
     - 0.971
     - 100
     - 0.615
   * - tree buffers BUFx8
     - 45
     - 0.160
     - 52
     - 0.895
   * - tree buffers BUFx6f
     - 103
     - 0.478
     - 87
     - 0.312
   * - tree buffers BUFx4
     - 2
     - 0.006
     - 12
     - 0.068
   * - SRAM clock pin buffers (two per pin)
     - 52
     - 0.708
     - 40
     - 0.539
   * - clock gates
     - 24
     - 0.105
     - 13
     - 0.039

Ranked causes
~~~~~~~~~~~~~

1. Top: registers on ungated clocks that hold through a multiplexer
   (queue, input FIFO, broadcast stages, thresholds, parser words): about
   4.2 mW of the top's 5.15 mW spent while holding.
2. Both levels: the buffer pairs in front of the SRAM clock pins, which
   toggle at every edge while each SRAM works in a fraction of the cycles
   (0.71 and 0.54 mW), and the tree's BUFx12f and BUFx8 leaves.
3. Tile: the forwarding entries that shift on every update, and the
   multipliers' stage registers (the 16 bank groups and the products).
4. Tile and top: port registers that hold (``cfg_wr_data_q``,
   ``m_axis_tdata``), which stay on ungated clocks by the specification.

R40: release 2.2's RTL in release 3.0's flow
--------------------------------------------

Release 2.2's RTL as main carries it (commit c57b6f0), laid out at both
levels with the flow of release 3.0 before any power change: release
2.1's spare clusters, released tile outline and pins, LVT scan flops,
at 909 ps. Built in the working build folder with 8 threads (``make
dmac_tile-abstract``, then ``make dmac_top-final``). The tile's final
setup is +31.3 ps at SS and hold +8.6 ps at FF, the top's +20.4 and
+8.0 ps (the flow's own reports). The sign-off's power (``signoff run
CONFIGURATION --only power``) and the stage power measurement
(``scripts/stage_power.sh``) give:

.. list-table:: R40, mW
   :header-rows: 1

   * - level, stage, measured by
     - total
     - logic
     - clock network
     - registers
     - combinational
   * - tile, clock tree, stage power
     - 34.604
     - 10.495
     - 2.963
     - 4.039
     - 3.493
   * - tile, final, stage power
     - 34.637
     - 10.534
     - 2.873
     - 4.062
     - 3.599
   * - tile, final, sign-off
     - 34.509
     - 10.410
     - 2.838
     - 4.033
     - 3.539
   * - top own, clock tree, stage power
     - 166.615
     - 9.178
     - 3.948
     - 3.972
     - 1.257
   * - top own, final, stage power
     - 166.813
     - 9.248
     - 3.722
     - 3.932
     - 1.594
   * - top own, final, sign-off
     - 28.179 without its tiles
     - 9.163
     - 3.689
     - 3.934
     - 1.541

The stage power reads the flow's own parasitics, whose wire capacitance
is about 11% above the sign-off's extraction, so its final figures stand
0.4% to 0.9% above the sign-off's. The top's sign-off run here had no
tile report and counts its tiles at nothing.

Against R39, release 3.0's flow adds 0.32 mW to the tile's logic and
1.29 mW to the top's. The clock cells show where:

.. list-table:: Clock network by cell group, R40 sign-off, mW
   :header-rows: 1

   * - group
     - tile cells
     - tile mW
     - top cells
     - top mW
   * - spare register clock buffers (two per spare)
     - 42
     - 0.296
     - 112
     - 1.146
   * - SRAM clock pin buffers
     - 52
     - 0.687
     - 40
     - 0.549
   * - tree buffers BUFx12f
     - 154
     - 1.033
     - 55
     - 0.434
   * - tree buffers BUFx8
     - 14
     - 0.066
     - 62
     - 0.972
   * - tree buffers BUFx6f
     - 158
     - 0.601
     - 162
     - 0.468
   * - tree buffers BUFx4
     - 20
     - 0.058
     - 14
     - 0.083
   * - clock gates
     - 24
     - 0.097
     - 13
     - 0.036

Each spare register hangs on the tree through a tap buffer and a local
buffer, both BUFx6f, which toggle at every edge. That is 0.017 mW per
spare register, and at the top, with 56 clusters (2.9% of its cells), it
is the largest single item of the clock network. The targets from R40 are
therefore 1.91 mW off the tile's logic (to 8.50 mW) and 2.47 mW off the
top's own (to 6.69 mW).
