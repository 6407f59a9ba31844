Design review
=============

The architecture was read against the statement of work for ordinary
operation, for limits and resets, and for the budgets of area, pins,
timing, hold and the power grid. Each finding was shown by working a
concrete case through the architecture step by step. The architecture was
then fixed, and the specification describes the fixed design. The last column names the testbench run or
the check that covers each case. Timing, ir, grid, macros and structure
are checks of the sign-off command, and the floorplan check runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With a two-entry list head, the SRAM round trip lets a
       conflict-free list pop two entries in three cycles, so both lists
       give 1.33 updates per cycle.
     - serious
     - three-entry head buffer, with a read issued whenever the buffer and
       the reads in flight leave room
     - peak (at least 1.95 updates per cycle), workload
   * - DR-2
     - After a weight base change, a static frame sends no delta, so the
       accumulators keep the products of the old weights for good.
     - serious
     - a weight write and a weight base write also run the clear sequence
     - config
   * - DR-3
     - A core reset cleared the input FIFO while ``s_axis_tready`` was
       still high, and the beats accepted in that window were lost.
     - serious
     - ``s_axis_tready`` falls within the Interface's bound through the
       stream side's synchronizers. A core reset keeps the FIFO, and a
       stream reset empties it by handshake.
     - reset_core, reset_stream, reset_cross
   * - DR-4
     - List pointers behind a valid-enabled clock gate get no edge in
       reset, so after reset from a random start the lists broadcast
       random entries.
     - serious
     - every gate enable is ORed with the synchronized reset and the
       clear, and valids, pointers and counters use ungated clocks
     - reset_ones, reset_random, the four-state simulation
   * - DR-5
     - A stream reset alone returned the weight base to 0, and the next
       frame's deltas were multiplied by the wrong column.
     - serious
     - only ``rst_n`` resets thresholds and weight base
     - reset_stream
   * - DR-6
     - A core reset in the middle of a threshold packet let the cleared
       parser decode a payload beat as a header.
     - serious
     - a start-of-packet bit in each FIFO word, and the parser drops beats
       after a core reset until the next start of packet
     - reset_core
   * - DR-7
     - With ``m_axis_tready`` low, a readout released the barrier early
       and the next frame updated bank rows that it had not read yet.
     - serious
     - a readout holds the barrier until its last bank row read is issued
     - readout_stall
   * - DR-8
     - The stream brings at most four activations per core cycle, so
       below three survivors per beat no design reaches 1.5 updates per
       cycle.
     - minor
     - the specification states the limit, and the workload keeps at least
       half of the lanes surviving
     - workload
   * - DR-9
     - ``test_mode`` drove nothing, so the netlist had an unread input.
     - minor
     - ``test_mode`` selects the reset pins in place of the synchronizer
       outputs
     - scan shift simulation, structure check
   * - DR-10
     - At FF a top flip-flop launches well before the end of a tile's
       internal clock tree, so about 580 tile inputs miss hold.
     - minor
     - the tile's insertion delay from its Liberty view is a budget of the
       top's tree, and the top's registers next to the tiles are balanced
       to it
     - timing at FF for hold, flat timing across the hierarchy
   * - DR-11
     - Every SRAM input has a 50 ps hold, and without delay cells each
       of about 1,084 inputs per tile needs two to four whole buffers.
     - minor
     - SRAM clock pins hang on the register tree at the latency of their
       driving flip-flops, and the cell estimates count the remaining hold
       buffers
     - timing at FF for hold at both levels, cell counts
   * - DR-12
     - The drop along a tile's M6 between the top's M7 crossings was
       counted by neither level.
     - minor
     - the top's M7 straps cross each tile at a fixed pitch and offset,
       and the tile's analysis is fed at their landing points
     - ir at both levels
   * - DR-13
     - The top grid had only M7 to M9, so it reached neither the top's
       cells nor its SRAM supply pins.
     - minor
     - the top region gets the tile's M1, M2, M5 and M6 grid, with M5 over
       each SRAM
     - grid and macros at the top
   * - DR-14
     - The outer macro of a back-to-back pair at a tile's side edge faced
       the boundary, and its 208 signals had to cross the pair.
     - minor
     - pin edges face the logic, and a back-to-back pair is used only
       where both pin edges open onto logic
     - floorplan check in CI
   * - DR-15
     - The top's drop analysis counted only its ten SRAMs (19 mW), while
       the four tiles draw at least 96 mW of SRAM current through the
       top's mesh.
     - serious
     - the top's analysis loads each tile with the power of the tile's
       own sign-off run, its 24 mW of SRAMs plus its measured cell power
     - ir at the top
   * - DR-16
     - A stream reset cut a weight write after seven of its sixteen payload
       beats, and the next frame came without a resend. The specification
       did not say whether the clear comes before the first weight change
       or after a cut, and the model dropped the cut packet without the
       clear, so it predicted a static frame against stale accumulators.
     - serious
     - a weight write runs the clear once when it ends, at ``tlast`` or at
       the cut, after the columns it has written. The specification states
       this and the model predicts the partly written columns.
     - reset_packet_cut
   * - DR-17
     - After a stream reset the source sent the rest of a cut weight write.
       The Interface gave no duty for the source, and the block read the
       rest as a new packet, so a weight word with ``s_axis_tuser[0]``
       high became a weight base write or a readout.
     - minor
     - the Interface states that the source abandons a cut packet and
       starts again with the first beat of a new one, and gives the
       outcome when it does not. The RTL is unchanged because the port
       carries no start flag that could tell a rest from a new packet.
     - reset_packet_cut

Release 2.2
-----------

The metal-only fix of an overlong frame was read for the same three
classes of failure before its ECO stage was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - The ECO reconnects spares on release 2.1's final database and runs
       the incremental global and detailed route. Held to M5, the router
       stops at the old guides; unheld, it moves neighbouring nets and
       clock trunks on M6 and M7, so the frozen layers change and every
       moved neighbour counts against the 60 rerouted nets.
     - serious
     - a session of its own from the final DEF holds every other net as
       special wiring, routes only the new connections on M1 to M5 (tapped
       nets keep their wiring and gain branches), and its nets are spliced
       into the start's DEF line for line
     - ``[frozen]`` of dmac_top_1200_eco (layers V5 to M9, base layers),
       its goal nets_rerouted
   * - DR-19
     - RTL and model both drop beat 1,023 of an overlong frame instead of
       keeping it. No existing run has an overlong frame, a new run agrees
       with its own model, and equivalence compares with the same patched
       RTL, so the wrong cut passes everything.
     - serious
     - bench, model and cases are a patch of their own, written from the
       interface text apart from the RTL change; make runs the new bench on
       release 2.1's RTL and requires the overlong run to fail; the run
       holds ``tlast`` on beat 1,023 and on 1,024 with survivors on both,
       a header after a dropped tail, and a core and a stream reset inside
       a tail
     - overlong on 2.1 (fails) and 2.2 (passes) in ``make eco22-bench``,
       rounding_overlong in the sign-off's bench and gate-level bench
   * - DR-20
     - An except entry for the used spares under base layers and placement
       would also pass a spare that the change moved or resized.
     - minor
     - the ``[frozen]`` table has no except: a used spare keeps its cell
       and place
     - ``[frozen]`` of dmac_top_1200_eco
   * - DR-21
     - The frozen start is a rebuild of release 2.1, which could differ
       from the layout that was released.
     - minor
     - the ECO stage compares the rebuilt top and tile with R32's files by
       checksum and stops on a difference
     - the ECO stage's start, ``make grade-eco22-start-bad`` (a start with
       one coordinate changed is refused)
   * - DR-22
     - A floorplan check that reads the used spares' pins from the netlist
       that the ECO wrote compares the database with itself, and a check by
       name lets any used spare pass.
     - minor
     - the mapping is a committed input of the ECO stage; the check holds
       the used spares to it and the unused ones to their ties
     - ``make grade-eco22-spares-bad`` (a used spare's input put back on
       its tie, an unused spare's input on a design net)

Release 3.0
-----------

The plan of release 3.0 (power recovery of the 1.1 GHz part) was read
against the rule that every change keeps release 2.2's behaviour cycle
for cycle at the top's and each tile's ports, and against the stages at
which a power change can be measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - The thresholds lose their hold multiplexer and get a gate whose
       enable is the write strobe or the reset or the clear. A weight
       write is followed by its clear, so for 128 cycles every threshold
       loads the payload lanes, and the next frame passes every nonzero
       delta. A readout under back-pressure followed by a clear overwrites
       unsent output FIFO rows the same way.
     - serious
     - each enable is release 2.2's own load condition, with the core
       reset ORed in only for registers that release 2.2 resets (the
       thresholds and the base), and the clear in none of the new gates
       (specification, section Release 3.0, Enables)
     - the cycle comparison with its cases threshold_weight_clear and
       readout_backpressure_clear; both fail when the thresholds or the
       output FIFO rows are loaded during the clear
   * - DR-24
     - The tile's configuration data port register is wide and rarely
       valid. Gating it from the port's valid times the gate's enable from
       the unregistered port to the gate's clock pin, and takes 100 to
       150 ps off the top's longest broadcast path.
     - serious
     - port registers of both levels stay on ungated clocks, and gating
       starts behind them from registered valids
     - the tile's port budgets in the sign-off, flat timing across the
       hierarchy at SS
   * - DR-25
     - A gate moved towards its subtree's root, or a tree with fewer
       levels, changes nothing on a placed database with ideal clocks, and
       a placed figure set against R14's routed 10.09 mW counts the missing
       tree and wire as a saving (release 1.0's tile read 0.42 mW of clock
       network at placement and 2.53 mW after the tree).
     - serious
     - the baseline is R14's layouts rebuilt from release 1.1's commit
       (R39), and release 2.2's RTL in release 3.0's flow measured at the
       tree stage and final (R40); gate, register and tree changes are
       judged after the tree with the project's stage power, placement
       only for combinational and threshold-voltage changes
     - record of R39 and R40, the stage power figures of each change, and
       the sign-off's power on the final layouts
   * - DR-26
     - Release 1.1's patch holds the rounding readout's RTL hunks. Applied
       to a main whose RTL already rounds it is rejected, no bench is
       built, and the cycle comparison loses its reference.
     - serious
     - main carries release 2.2's bench and model as plain files equal to
       the locked copy; the patches stay in ``eco/``; the cycle
       comparison takes release 2.2's RTL from its release commit by git
       and applies the patches there
     - the sign-off's lock item in every run, ``make cycle-compare``
