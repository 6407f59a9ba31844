R12: release 1.0
================

Release 1.0 is built from commit be3b243. We cloned main into a new
checkout with an empty build folder, ran ``make signoff`` (run R11, 33
minutes on the machine's 15 cores), and then ``make release`` in the same
checkout, which runs ``signoff run signoff/NAME.toml --release`` on both
levels. The release runs took 29 minutes side by side, and both
report.json files mark the run as a release with no check left out.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - make signoff (R11)
     - --release (R12)
   * - ``dmac_tile``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS with the release bars, 29 checks passed
   * - ``dmac_top``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS with the release bars, 30 checks passed

Not applicable at both levels: frozen (no ECO), antenna (the kit has no
antenna rules), rebuilt (no committed views) and faults (no project fault
case). The tile has no hardened block, so levels does not apply to it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dmac_tile``
     - ``dmac_top``
   * - setup slack, func, SS / FF
     - +33.7 / +245.0 ps
     - +59.6 / +212.6 ps
   * - hold slack, func, SS / FF
     - +28.8 / +7.1 ps
     - +27.6 / +7.9 ps
   * - static drop, VDD / VSS
     - 0.42% / 0.42% (limit 1.0%)
     - 1.53% / 1.60% (limit 2.0%)
   * - power at the workload, TT
     - 34.1 mW
     - 163.4 mW
   * - die area (sign-off figure)
     - 13,395 um2 (goal at most 13,400)
     - 127,577 um2 bounding box (goal at most 127,600)
   * - placed cells
     - 21,203
     - 23,431
   * - SLVT share, off-list
     - 5.3%, 0
     - 7.6%, 0
   * - deltas per kcycle, workload / peak
     - 1,872 / 2,000
     - 1,872 / 2,000
   * - mutants caught, all / control
     - 27 of 30 / 15 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%

Project checks
--------------

All passed in R11:

- floorplan check of the placed tile, 8 of 8 items;
- scan shift through all 12 chains (21,264 flip-flops) on the placed
  netlists;
- four-state reset run on the RTL and on the synthesized netlists, 1,024
  readout beats;
- flat timing across both final levels, setup +29.7 ps at SS and hold
  +6.4 ps at FF;
- SRAM view timing at both levels and three corners;
- the hand-off views of both levels, with the cell count of each final
  netlist.

Unmet or left out
-----------------

- The scan shift runs on the placed netlists, not the routed ones. The
  routed chains were traced once outside make with
  ``scripts/scan_chains.py`` on the R11 final netlists and DEFs, and are the
  same.
- Every drop and timing figure inside an SRAM rests on the kit's
  typical-only views and the specification's SRAM powers, so it is an
  estimate.
- The bump array is a requirement on the chip that no package has
  confirmed.
- Fourteen mutant survivors remain, each with its reason in the record of
  R9.
