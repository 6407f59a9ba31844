Specification
=============

Facade-DMAC is the delta-encoded sparse-input INT8 MAC array of an
always-on camera SoC. It takes activation frames from the image signal
processor on a 64-bit AXI4-Stream, passes on only the activations that
changed by more than a per-channel threshold, and adds delta times weight
into 8,192 persistent 24-bit pre-activations (32 output channels by 256
positions). A readout command sends the pre-activations through ReLU and a
shift requantizer on a second AXI4-Stream.

The design has two levels. The top, ``dmac_top``, holds the stream input,
the delta encoder, the two delta lists and the bank arbiter. It broadcasts
the updates to four identical hardened tiles, ``dmac_tile``, placed as
``u_tile0`` to ``u_tile3``. Each tile owns ``LANES`` output channels, keeps
their weights and holds their accumulators in four banks.

The formats, opcodes, arithmetic and reset behaviour seen at the ports are
given in the Interface.

Normal operation
----------------

A data beat is written into the input FIFO in the ``isp_clk`` domain and
read in the core domain. The delta encoder reads the last value sent for
the beat's eight positions, keeps the lanes whose delta exceeds the
channel's threshold and writes their new values back. The compactor pushes
the survivors in lane order, alternately into list A and list B.

Each cycle the arbiter looks at the heads of both lists. When they
address different banks, both updates are issued. When they meet on one
bank, one is issued and the other waits, with round-robin priority. The
issued updates are registered and broadcast to all four tiles with the
same depth. Each tile reads the update's weight column from the weight
copy of that list, multiplies it by the delta in ``LANES`` multipliers and
adds the products into the bank row of the position.

Configuration packets arrive on the same stream and act as barriers. A
readout reads all bank rows of the four tiles, one position at a time, and
sends the requantized bytes on ``m_axis``.

Units
-----

Top level, about 12,000 cells:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - stream input
     - ``s_axis`` registers in ``isp_clk``, an asynchronous FIFO of 8
       beats in flip-flops with Gray pointers and two-stage synchronizers.
       Each word carries the start-of-packet bit of the Interface, section
       Resets.
   * - parser
     - separates data beats from configuration packets, holds the
       thresholds and the weight base, and runs the barrier. After a core
       reset it drops beats until the next start of packet.
   * - delta encoder
     - reads the last-sent word of the beat, compares eight lanes and
       writes back the survivors under the write mask. Eight
       ``fakeregfile_128x64`` macros, interleaved by beat index.
   * - compactor
     - pushes up to two survivors per cycle, alternately into lists A and
       B.
   * - list buffers
     - two FIFOs of 64 entries, each in one ``fakeregfile_64x64``, with a
       three-entry head buffer.
   * - bank arbiter
     - compares the banks of the two heads and issues both, or one with
       round-robin priority, in one cycle.
   * - broadcast
     - two register stages for list A, list B and the configuration bus,
       the second beside the tiles.
   * - readout
     - issues one bank row read to all tiles every four cycles, collects
       the four results and sends them on ``m_axis`` through a 16-beat
       flip-flop FIFO.
   * - reset and clear
     - synchronizers for both resets, the stream-reset handshake and the
       clear sequence of the delta store and all banks.

Tile, about 27,000 cells at ``LANES = 8``:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - edge registers
     - capture the input ports and drive the output ports from
       flip-flops.
   * - weight memory
     - two ``fakeram_256x64`` copies, one per list, both written by a
       weight write.
   * - multipliers
     - ``LANES`` 9-bit by 8-bit signed multipliers per list.
   * - bank select
     - a 2:1 multiplexer per bank that takes the list whose update hits
       that bank.
   * - accumulator banks
     - four banks of three ``fakeregfile_64x64``, each with its forwarding
       compare and ``LANES`` 24-bit adders.
   * - readout
     - reads a bank row through the bank's read port, then applies ReLU,
       the arithmetic shift and saturation to 0..127 in each lane.

Pipeline
--------

We count rising edges of ``clk``. The encoder stages are counted from the
edge ``e`` at which the delta store samples the beat's word, and the rest
from the list read as in the Interface, section Pipeline, which also gives
the depth from list read to accumulator write.

.. list-table::
   :header-rows: 1

   * - unit
     - cycles
     - stages
   * - stream input
     - 3 to 4
     - from the FIFO write in ``isp_clk`` to the first core read, set by
       the two synchronizer stages of the write pointer
   * - parser
     - 1
     - beat captured from the FIFO, threshold and base selected
   * - delta encoder
     - 3
     - word sampled at ``e``, captured at ``e+1``, deltas and survivor
       mask captured at ``e+2``, written back at ``e+3``
   * - compactor
     - 1 per pair
     - survivors captured at ``e+3``, first pair written into the lists
       at ``e+4``, one more pair per cycle
   * - lists
     - 1, plus 1 from write to read
     - an entry written at one edge can be read at the next. The head
       buffer captures it one edge after the read.
   * - arbiter
     - 1
     - head buffers to broadcast stage 1
   * - broadcast
     - 2
     - broadcast stage 2, then the tile's input registers
   * - tile
     - 5
     - weight read, multiply, add and bank write. The bank row is read
       while the products are formed.

The encoder does not stall once a beat has read the delta store. The
parser issues a beat only when the compactor's input queue has room for
it and for the beats still in the encoder. The compactor pushes a pair
only when both lists have room.

A list issues an SRAM read whenever the entries in its head buffer plus
its reads in flight leave room for one more. The read data is captured
one edge after the read and used by the arbiter in the next cycle, so the
head buffer needs three entries (the round trip plus one) to pop once per
cycle. A stall from the arbiter does not reach the SRAM in the same cycle.

Forwarding
~~~~~~~~~~

The tile's bank SRAM is read two edges before the sum register captures
and written one edge after it. A read at the edge of a write returns the
old word. For an update whose bank read is at edge ``t``, the earlier
updates of that bank read at ``t-1``, ``t-2`` and ``t-3`` write at
``t+2``, ``t+1`` and ``t``, so their sums are missing from the word read.
The update read at ``t-4`` was written at ``t-1`` and is in the word.
Three updates are therefore in flight. Each bank keeps the row and sum of
its last three updates. The row of an arriving update is compared with
them one stage before the add, and the newest match replaces the bank
word.

The delta encoder has the same structure (read at ``e``, result at
``e+2``, write at ``e+3``) and therefore also forwards from three writes
in flight. The outcome of both cases is given in the Interface, section
Requests that meet.

Barrier
~~~~~~~

The barrier rules are those of the Interface, section Barrier. The parser
holds a configuration header until the encoder, the compactor and both
lists are empty and the depth from the arbiter to the bank write has
passed since the last issue. Because that depth is fixed, a counter is
enough. Configuration words then travel on the configuration bus through
the same broadcast stages as the updates, within the rules of the
Interface, section Tile ports.

Readout
-------

A readout holds the barrier until its last bank row read is issued. The
readout unit steps through the 256 positions. For each
it sends one request to all four tiles through the broadcast stages, and
each tile returns its 64-bit result after the delay given in the
Interface, section Tile ports. The results come back through two top
register stages that are the same for every tile, and are written into
the output FIFO in tile order.

A position yields four beats, so one request every four cycles keeps
``m_axis`` at one beat per cycle. The round trip from request to FIFO
write is about nine cycles, so at most three requests are in flight and
the 16-beat FIFO holds their twelve beats with room for one more
position. A request is issued only when the FIFO has room for its four
beats and for those of the requests in flight. While ``m_axis_tready`` is
low the FIFO fills, the requests stop and the barrier stays closed.

Throughput
----------

The peak is two updates per cycle, one from each list, which is
``2 x 8 x LANES`` multiply-accumulates (64 at ``LANES = 8``). With
positions spread evenly over the banks, at least 1.5 updates per cycle are
sustained.

The input limits the sustained rate. The stream delivers one beat per
``isp_clk`` cycle, that is at most four activations per core cycle, and
the compactor pushes at most two survivors per cycle. A rate of 1.5
updates per cycle therefore needs at least three survivors per beat on
average (Interface, section Throughput). The throughput workload keeps at
least half of the lanes surviving, with positions spread evenly over the
four banks, and prints the measured rate as ``deltas_per_kcycle``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per tile
     - at top
     - total
   * - delta store (last value sent)
     - ``fakeregfile_128x64``
     -
     - 8
     - 8
   * - delta lists
     - ``fakeregfile_64x64``
     -
     - 2
     - 2
   * - weight columns, one copy per list
     - ``fakeram_256x64``
     - 2
     -
     - 8
   * - accumulator banks, 4 banks of 3
     - ``fakeregfile_64x64``
     - 12
     -
     - 48
   * - total
     -
     - 14
     - 10
     - 66

The bank and row of a position and the layout of a bank row are given in
the Interface, section Memories. Every macro sits behind a wrapper, and
the project keeps a behavioural model of each, because the kit's
models are missing or have other ports.

The macro views are typical-only. Timing therefore carries a 10% derate
on the macros, and the results that depend on their views (timing,
power and IR drop) are estimates. All signal pins of a macro are on its
left edge on M4, so a macro is placed only in R0 or MY, with the pin edge
facing the logic.

Size
----

The statement of work estimated 27,000 cells per tile at ``LANES = 8``
and 12,000 at the top, about 120,000 placed cells in all, hold buffers
included. The first synthesis of the full RTL counted 15,987 cells in the
tile (4,109 flip-flops) and 12,794 at the top with the tile as a black box
(run R1). ``LANES = 8`` is the largest legal value and the nearest to the
old figure, so it stays, and the estimate is corrected to about 18,000
placed cells per tile (18,066 without taps after scan insertion and
placement, run R2) and about 13,000 at the top. With the clock trees and
hold repair, the routed levels hold 21,203 cells per tile and 24,295 at
the top (run R5), about 109,000 placed cells in all.

``LANES`` sets the size, with ``8 x LANES`` multiply-accumulates per
update. The statement of work accepts 6 to 10. A weight column of
``LANES`` bytes must fit the 64-bit weight word, and ``LANES`` 24-bit
accumulators must fit the 192-bit bank row, so only 6 to 8 keep the 66
macros. Logic is never added to reach an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - relation
   * - ``clk`` (core)
     - 909 ps
     - 10 ns
     -
   * - ``isp_clk`` (stream)
     - 1,818 ps
     - 10 ns
     - asynchronous to ``clk``

The only paths between the clocks are the input FIFO's Gray pointers, the
two resets and the stream-reset handshake, each through a two-stage
synchronizer.

Clock gates are ICG cells of the approved list behind a wrapper, with SE
tied to ``scan_en``. They gate the encoder, list and readout registers at
the top and the bank and multiplier stages in the tile, enabled by valid.
Each of these enables is ORed with the synchronized reset and the clear,
so that a gated register sees edges while it is reset. Valids, pointers
and counters stay on ungated clocks. Release 3.0 adds gates whose enables
follow release 2.2's next-state logic, with a reset ORed in only where
that register is reset (section Release 3.0, Enables).

The tile's clock insertion delay, read from its Liberty view, is a budget
of the top's clock tree. The top's stage registers next to the tiles are
balanced to it, so that the boundary paths meet hold without chains of
buffers. Every SRAM input has a 50 ps hold, so SRAM clock pins hang on the
register tree at the latency of the flip-flops that drive them. The kit's
delay cells are all fractional and off the approved list, and hold repair
uses whole buffers.

Resets
------

``rst_n`` resets the core domain and ``isp_rst_n`` the stream domain. What
each one clears alone, the bounds on ``s_axis_tready`` and
``m_axis_tvalid``, and the minimum length of each are given in the
Interface, section Resets.

- Each pin is synchronized in each domain that uses it and used as a
  synchronous reset, because the kit's scan flip-flops have no reset pin.
  A raw reset pin reaches only synchronizers.
- The tiles get the top's synchronized ``rst_n`` and register it at their
  edge.
- A core reset runs the clear sequence. A stream reset empties the input
  FIFO by the handshake of the Interface and leaves the core registers as
  they are.
- A weight write starts the clear sequence once, when the packet ends, and
  never at its header. It ends when the parser takes its ``tlast``, or when
  the stream-reset handshake reaches the parser while the packet is open.
  The clear then starts in the next cycle, after the weight writes of every
  payload beat taken, so it always follows the packet's first weight
  change. A cut after the header alone still runs it, with no column
  changed. The parser reads no later beat until the clear has finished, so
  no update is made between the first weight change and the clear, and
  every update after it uses the weights as they then stand, partly new
  and partly old after a cut (Interface, section Resets).
- ``test_mode`` selects the reset pins in place of the synchronizer
  outputs, so that scan capture controls the resets. In the tile it
  selects the ``rst_n`` port in place of its edge register. It is 0 in
  functional operation.

Scan
----

Every flip-flop is scanned except the first stage of each synchronizer.
There are twelve chains, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - where
   * - 0 to 7
     - ``clk``
     - two per tile, ``2t`` and ``2t+1`` in ``u_tile<t>``
   * - 8 to 10
     - ``clk``
     - top
   * - 11
     - ``isp_clk``
     - top

Chains are stitched by location after the first global placement. In
shift both clock ports are driven at 100 MHz, and because no chain crosses
between the clocks no lock-up latch is needed.

Floorplan
---------

Both floorplans are sized from the first synthesis.

Tile
~~~~

The tile area is cells plus macros over 52% utilization. The synthesized
tile has 6,634 um2 of cells and macros, of which the 12 bank macros take
2,810 um2 and the two weight macros 1,405 um2. At 52% this gives a core
of about 12,760 um2, which is 12,893 um2 once rounded to rows and sites.
The die is 137.05 x 97.74 um, with the ports on the 137 um edge (run R2).

- The ports are on the north long edge.
- The 12 bank macros stand along the south, west and east edges, each
  bank's three beside its adders, with the pin edges facing the logic.
- A back-to-back pair (MY beside R0) is used only where both pin edges
  open onto logic.
- The two weight macros sit near the ports, beside the multipliers.
- A channel of at least 5 um is kept open at each pin edge.

Top
~~~

The die is an L with a 1.5:1 bounding box and a notch of 40% of the
width by 50% of the height at the northeast corner, left for the ISP's
line buffers. From the tile of run R2 the bounding box is 437.51 x
291.60 um and the notch 175.01 x 145.80 um, a die area of 102,060 um2
(run R3).

- ``u_tile1``, ``u_tile2`` and ``u_tile3`` stand along the south edge from
  west to east, 12 um apart. Three tiles and two channels set the die
  width.
- ``u_tile0`` is mirrored (MX) above ``u_tile1`` across a 12 um channel,
  so the port edges of all four tiles face one east-west channel.
- The top logic and its ten macros fill the region between ``u_tile0``
  and the west edge of the notch.
- The input stream pins are on the notch edges, next to the stream input
  unit. The output stream pins and the output registers are on the west
  edge at the channel.
- ``u_tile3`` lies beyond the notch and is the far end of broadcast and
  readout. Its broadcast and readout paths have the same number of
  register stages as those of the nearer tiles, placed in the strip under
  the notch.
- Top signals route on M1 to M7. Over a tile only M7 is free, so the top
  buses run in the channels.

Power grid
----------

- The tile has M1 and M2 rails, M5 and M6 straps and its power pins on
  M6. An M5 strap runs over each macro to reach its M4 supply pins.
- The top has the same M1, M2, M5 and M6 grid in the top region, with M5
  over each of its ten macros. M7 straps join M6 to an M8 and M9 mesh, and
  bumps feed the mesh from above.
- Over each tile the M7 straps are 0.544 um wide every 5.4 um per rail,
  from the tile's own origin, so that every copy is fed at the same points
  of its M6 pins. Over the top region they are every 10.8 um.
- M8 and M9 carry only power. Their straps are 2.0 um wide, the widest
  that the kit allows, every 7.2 um per rail.
- Each rail has a bump on a square array of 43.2 um, on one of its own M9
  straps, and the other rail's array is offset by half a pitch in both
  directions. This gives 51 VDD and 54 VSS bumps, none in the notch. A
  bump's 8 um pad is given to the sign-off as three feed points 4 um apart
  along its strap.
- Each macro of either level has M5 straps of its own at a 1.08 um pitch
  over its M4 supply pins.
- Signal routing uses M1 to M6 in the tile and M1 to M7 at the top.

IR drop
~~~~~~~

The static drop limit is 3% per rail. Because the drops of the two levels
add, it is split into 1.0% inside the tile and 2.0% at the top, 7.0 mV and
14.0 mV of the 0.7 V supply.

The specification fixes each SRAM's power for this analysis: 1.5 mW per
``fakeregfile_64x64``, 2.0 mW per ``fakeregfile_128x64`` and 3.0 mW per
``fakeram_256x64``. The sign-off adds that figure to the power that the
macro's Liberty view states, and the kit's views carry placeholder tables
(1.345 pJ on each clock edge, accessed or not, about 6 mW per
``fakeregfile_64x64`` at the workload). The sign-off therefore reads
copies of the views with every power group removed and the same timing,
pins and areas, made at build time. Each SRAM then counts its stated power
alone.

The tile's own analysis is fed where the top's M7 straps cross its M6
pins, so the drop along M6 between two straps is counted in the tile. At
the top each tile counts with the power of its own sign-off run.

.. list-table:: Current at the workload
   :header-rows: 1

   * - part
     - SRAMs (mW)
     - cells (mW)
     - total (mW)
     - current per rail (mA)
   * - one tile
     - 24.1
     - 10.0
     - 34.1
     - 48.7
   * - top region
     - 19.0
     - 8.0
     - 27.0
     - 38.6
   * - whole block
     - 115.4
     - 48.1
     - 163.5
     - 233.6

The block averages 1.6 W/mm2 over its 102,060 um2, so a bump of the
43.2 um array carries 4.6 mA on average. The sign-off takes a tile's
current at its centre, on the M6 pins there, so the grid must carry a whole
tile's 48.7 mA from a point to the four or so bumps around it. We spend
the 14.0 mV share along that path as follows:

.. list-table:: Budget of the top's share per rail
   :header-rows: 1

   * - part of the path
     - budget (mV)
     - sized by
   * - tile's M6 pins to the nearest top M7 straps
     - 3
     - M7 pitch over the tile, 5.4 um
   * - M7 to the M8 crossings
     - 3
     - M8 pitch, 7.2 um
   * - M8 and M9 to the bumps
     - 6
     - strap width 2.0 um, M9 pitch 7.2 um, bump pitch 43.2 um
   * - margin
     - 2
     -

The first plan (M7 every 10.8 um, M8 and M9 1.6 um wide every 21.6 um)
spent most of the share on the spread from the tile's centre and on the
M8 and M9 mesh. Trial grids on the routed top gave these drops at the
stated powers (run R10):

.. list-table:: Top drop per rail, VDD / VSS
   :header-rows: 1

   * - grid
     - bumps every 21.6 um
     - bumps every 43.2 um
   * - first plan
     - 2.05% / 2.12%
     - 3.83% / 4.24%
   * - M7 over tiles 5.4 um, M8 and M9 2.0 um every 10.8 um
     -
     - 1.99% / 1.92%
   * - same, with M7 over tiles 0.8 um wide
     -
     - 1.74% / 1.86%
   * - M7 over tiles 5.4 um, M8 and M9 2.0 um every 7.2 um (adopted)
     -
     - 1.53% / 1.60%

The coarser bump array meets the share with the adopted grid, so we keep
it. The 21.6 um array was not tried on the adopted grid.

Cell list
---------

The approved cell list of the statement of work, section 3, is derived by
a script from the installed Liberty files at build time. It removes:

- all fractional drive strengths
- combinational cells with more than six inputs
- SLVT flip-flops, latches and clock gates

SLVT cells stay at or below 32% of the instances at each level, and no
level has an off-list instance. The script reports the instance count of
each level by threshold voltage, with the off-list count.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clocks
     - ``clk`` 909 ps, ``isp_clk`` 1,818 ps asynchronous, both 10 ns in
       shift
   * - setup corner
     - SS, 0.63 V, 100 C, with OCV
   * - hold corners
     - SS and FF
   * - macro derate
     - 10% on the typical-only macro views
   * - uncertainty
     - setup 27 ps on ``clk`` and 55 ps on ``isp_clk``, hold 8 ps
   * - ``s_axis_*``
     - 730 ps input and output delay on ``isp_clk``
   * - ``m_axis_*``
     - 455 ps input and output delay on ``clk``
   * - ``scan_*``
     - 2 ns input and output delay in shift
   * - modes
     - func and shift, full scan, clock gating
   * - layers
     - tile M1 to M6, top M1 to M7, M8 and M9 for power
   * - static IR drop
     - 3% per rail, 1.0% in the tile and 2.0% at the top
   * - tile
     - rectangle, 52% starting utilization, ports on one long edge
   * - top outline
     - L, 1.5:1 bounding box, 40% x 50% notch at the northeast, channels
       at most 12 um
   * - cell list
     - no off-list instance, SLVT at most 32% at each level
   * - throughput
     - ``deltas_per_kcycle`` at least 1,500 in the workload run

RTL freeze
----------

The RTL is frozen as it stands at commit 9071eef, its last change. From then
on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. The final outline is part of
the freeze:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - width x height
     - die area
   * - dmac_top
     - L-shaped, notch 175.01 x 145.80 um at the northeast
     - bounding box 437.51 x 291.60 um
     - 102,060 um2 (bounding box 127,577 um2)
   * - dmac_tile
     - rectangle, ports on the north edge
     - 137.05 x 97.74 um
     - 13,395 um2

Release 1.1
-----------

Release 1.1 rounds the readout half up (Interface, section Output stream)
where release 1.0 truncates. It is made as an ECO on the routed databases
of release 1.0, which the RTL and scripts above still build unchanged. The
RTL, model and bench of release 1.1 are a patch (``eco/release_1_1.patch``)
that make applies to a copy of the sources.

The rounding bit of a lane is bit ``s - 1`` of its accumulator, the highest
bit below the cut. We keep the readout's registers and latency:

- In stage 2 the shifted value of a lane fits in 22 bits for any shift of 1
  or more, so bit 22 of ``stage3_shifted`` carries the rounding bit. At a
  shift of 0 nothing is rounded, and bit 22 of the lane moves into bit 21,
  which saturates the lane alike.
- In stage 4 the low seven bits and the rounding bit are added. A carry out
  of them, or any bit from 7 to 21, saturates the lane to 127.

Only the cones of 16 bits of ``stage3_shifted`` and of ``ro_data`` change.
No register, clock gate or port is added, so the clock tree, the scan
chains and the tile's views keep their structure.

The ECO takes these cones into the tile's routed database:

- The patched RTL is synthesized as in release 1.0. Its registers are
  rebuilt on the masters of the routed tile with its scan chains, which
  gives the target netlist.
- The router's netlist update pairs the target with the database by
  register names and by nets that it proves equal, and rebuilds only the
  cones whose function changed. Gates that nothing reads any more go.
- New cells are legalized while every other cell is locked in its place.
  Timing repair sizes and buffers only the new cells.
- Nets on new pins lose their wires and are routed again, incrementally
  on global routes and then in detail. Fill, parasitics, GDS and the tile's
  views follow as in release 1.0.
- The top keeps its layout, netlist and parasitics. The new tile's abstract
  must equal release 1.0's in size, obstructions and every pin (name,
  direction, use, layer and shapes), or the top's ECO stage stops. The
  top's database is then read again from its final DEF of release 1.0 onto
  the new abstract, its GDS is streamed again with the new tile, and its
  sign-off reads the new tile's views.

Each level has its own sign-off configuration for release 1.1 with the
same limits. The tile's has a frozen table whose start is its final layout
of release 1.0. The tile keeps its ports, pins, pin order, outline, clock
tree and the place of every cell but those that the update removes or
reuses. The top keeps everything, and its final DEF is release 1.0's own.
The sign-off refuses a frozen start equal to the final layout, so the
top's configuration has no frozen table, and the comparison of the
abstracts stands in for it. The top's figures below hold because its DEF
is unchanged, and the sign-off does not count them. The tile's ECO targets
are set from the size of the change, which touches one readout stage of a
tile of about 21,000 placed cells:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - cells added
     - at most 500, 2.4% of the placed cells
     - 0
   * - cells removed
     - at most 100
     - 0
   * - cells resized
     - at most 10
     - 0
   * - start cells moved
     - at most 5, cells that the update reuses
     - 0
   * - nets rerouted
     - at most 1,200, about 5% of the nets
     - 0

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is a faster speed grade of release 1.1. It keeps release 1.1's
RTL, interface and bench, and lays both levels out anew with ``clk`` at
833 ps. Releases 1.0 and 1.1 keep their RTL, constraints and scripts, and
still build from the same checkout.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - 1.2 GHz grade
   * - ``clk`` in func
     - 909 ps
     - 833 ps, uncertainty, corners and OCV as before
   * - crossings and reset inputs
     - one core period, 909 ps
     - one core period, 833 ps
   * - ``m_axis_*``
     - 455 ps input and output delay
     - 455 ps, so the top keeps about 350 ps for insertion, clock to
       output and the wire to the west edge
   * - tile ports
     - 545 ps, 60% of the period
     - 500 ps, 60% of the period
   * - ``scan_out`` in func
     - 91 ps, a tenth of the period
     - 83 ps, a tenth of the period
   * - SRAM power for the drop
     - 1.5, 2.0 and 3.0 mW
     - 1.64, 2.18 and 3.27 mW, scaled with the clock
   * - tile outline
     - 52% starting utilization
     - the released outline, core and pins

The grade is built by ``make grade-TARGET`` under ``build/grade_1200``.
The core period stands once, in ``constraints/grade_1200.sdc``, which both
levels' grade constraints read ahead of release 1.1's own. Each level's
grade settings, ``flow/LEVEL_1200/config.tcl``, read release 1.0's and
change only what is listed below.

Misses at 833 ps
~~~~~~~~~~~~~~~~

Release 1.1's final layouts, timed against the grade, miss setup at SS in
the tile by 48.9 ps and at the top by 16.4 ps, with no hold miss (record of
R18). The tile's misses fall in three classes: the banks'
read-modify-write from ``stage7_data`` into ``stage8_sum`` (97 endpoints,
-57 ps), the multipliers' products (37 endpoints, -46 ps) and the
readout's shifted values (9 endpoints, -22 ps). The top misses on four
endpoints behind ``m_axis_tready`` (-20 ps), and on the minimum period
that the tile's view gives its clock pin, which is the tile's own setup.
The arbiter, broadcast and macro inputs have no miss.

Plan
~~~~

Every class of the tile sits between two registers, so the plan takes the
picoseconds from the registers and from synthesis, and leaves the
floorplan and the trees as they are.

- Synthesis for 833 ps. Synthesis estimated release 1.1's tile at +7 ps
  for 909 ps, which is -69 ps at 833 ps. Given 833 ps it rebuilds the
  adder and multiplier cones to meet its estimate, for 306 more cells
  (16,906) and 0.6% more area. At placement the tile then stands at
  +3.5 ps by the router's estimate, where release 1.1's netlist stood at
  +54.6 ps for 909 ps, that is -21.4 ps for 833 ps: about 25 ps.
- LVT scan flops. Every register path has a clock to output and a setup.
  At SS, for a clock slew of 10 ps and a load of 1.4 fF, the LVT
  ``SDFHx1`` gives 58.1 ps of clock to output and 24.4 ps of setup where
  the RVT one gives 80.2 and 35.0 ps, so a path gains 32.7 ps, 34 ps with
  the late derate. The scan swap gives all 4,109 flops of the tile, which
  has no synchronizer, the one Vt of the setting ``scan_flop_vt``. At
  placement the tile went from +3.5 to +12.9 ps, since repair had already
  closed part of the gap by sizing.
- SLVT only where synthesis and repair put it. The cap is 32% of
  instances, and the final tile has 5.3% of its instances in SLVT and the
  top 8.9%, so no cone is mapped to SLVT by hand.
- The top keeps its flops in RVT. Synthesis for 833 ps alone takes the
  ``m_axis_tready`` cone from -20 ps to over +40 ps, since it sees the
  port's budget against ideal clocks and shortens the path from the port
  to the readout's control registers.
- Hold. The LVT flops' clock to output is 22 ps shorter, so hold repair
  at the fast corner has more to do. The margins stay 10 ps after the
  tree and 8 ps after routing, and hold inside a tile comes out at +9 ps
  at FF, which keeps the 4 to 6 ps that flat timing reads worse inside a
  block than alone.
- The trees, the macro tree and the repair margins stay release 1.0's.

The cost is power: the tile's sign-off power grows from 34.19 to
37.25 mW, of which 2.22 mW is the SRAMs' power at 1.2 GHz and 0.84 mW the
cells' at the higher clock with LVT flops. The tile's drop depends on
where the clock tree's root stands (section Drop at the clock root).

Drop-in
~~~~~~~

The grade's tile keeps the released core of 2,498 sites by 354 rows
(setting ``fixed_core_sites``), so its starting utilization follows its
netlist: 52.7% (make grade-floorplan-check). Its pins are placed from a
file that ``make pin-template`` writes from release 1.0's tile abstract,
each on its released layer, place and size. ``make grade-drop-in``
compares the grade's tile abstract with release 1.0's in size, pins and
obstructions, and finds them equal, so either tile fits either top.

Drop at the clock root
~~~~~~~~~~~~~~~~~~~~~~

In R21 the grade's tile dropped 0.83% of VDD (5.78 mV) at its clock
root buffer ``clkbuf_0_clk``, while its VSS dropped 0.46% and release
1.1's tile 0.42%. The root is the same cell in both, and it draws less in
the grade, so its place is the cause.

.. list-table::
   :header-rows: 1

   * - root buffer (R21)
     - release 1.1
     - 1.2 GHz grade
   * - cell
     - ``BUFx12f_ASAP7_75t_L``
     - ``BUFx12f_ASAP7_75t_L``
   * - power, workload at TT
     - 32.8 uW
     - 19.4 uW
   * - place
     - (62.80, 42.39) um
     - (69.66, 45.36) um, the last row beneath the weight SRAMs
   * - VDD rail, feeds
     - a via stack to the M5 straps every 2.7 um
     - none from x = 49.98 to 87.78 um

The core's M5 straps stop at the weight SRAMs' halo, where each SRAM's
own grid takes over. The VDD rail at y = 45.63 um, the top edge of the row
beneath them, falls inside that stop, so over 37.8 um it reaches the
straps and the M6 landing points only at its two ends. Its VSS rail, at
the row's lower edge, is fed at every strap. Release 1.1's tree put its
root eleven rows lower. The grade's tree, built for a different netlist,
put it in the middle of that stretch, 18.9 um from the nearest feed.

The grade's tile settings now keep every cell off such a rail. After the
grid, ``flow/scripts/rail_blockages.tcl`` finds each stretch of rail
between feeds longer than ``rail_feed_span`` (25 um) and puts a placement
blockage over both rows beside it, leaving out taps and end caps. In the
grade's tile it finds that one stretch. The grid, the strap landings and
the abstract are as released (``make grade-drop-in``), and releases 1.0
and 1.1 do not set it. The root now stands at (66.85, 45.09) um, one row
lower, on a rail fed at every strap. The tile's worst points are then the
SRAM clock buffers in the channels between register file pairs, as in
release 1.1.

.. list-table::
   :header-rows: 1

   * - grade's tile
     - R21
     - R23 and R24
   * - VDD drop
     - 0.83%, at ``clkbuf_0_clk``
     - 0.54%, at ``sram_clock_buffer_6``
   * - VSS drop
     - 0.46%, at ``sram_clock_buffer_4``
     - 0.51%, at ``sram_clock_buffer_12``
   * - power, workload at TT
     - 37.25 mW
     - 37.41 mW
   * - setup at SS, hold at FF
     - +27.9 ps, +9.3 ps
     - +25.9 ps, +8.7 ps

The top's output stream
~~~~~~~~~~~~~~~~~~~~~~~

The tile's new views moved the top's synthesis and layout, and R23 found
two misses at the top that R21 had passed by chance. Setup repair at
placement took out the buffer between ``m_axis_tready`` and its logic,
which the sign-off requires, and flat timing across both levels missed
setup by 1.6 ps from ``m_axis_tdata[63]`` at SS. The grade top's settings
keep each input's buffer through repair (``keep_input_buffers``), and give
the repair stages an SDC of their own, ``flow/dmac_top_1200/repair.sdc``,
read after the constraints. The final stage and the sign-off read the
constraints alone.

The output stream's budget counts from the register nearest the mean clock
arrival of ``clk``. In the top's own timing that mean counts the top's
registers alone, since a tile is a timing view without registers; in the
flat timing of both levels it counts every register, the tiles' 16,492
included. Where the flat reference arrives earlier, the flat budget is
shorter by the difference.

Two ways were tried against that difference, where R24 had carried a
margin of 50 ps taken from R23's gap of 73 ps.

The output stage beside its ports. The output registers stand by the
readout's row buffers, about 150 um east of the ``m_axis`` ports on the
west edge, and their path to the ports runs along the channel between
``u_tile0`` and ``u_tile1``. A trial (commit 51cc621) kept the registers
that start every path to those ports, and the cells between them and the
ports, in a region at the channel's west end, found by a fan-in query on
the ports, with no repair margin. It was timed in a scratch build at 8
threads on R24's synthesis and tile.

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (margin 50 ps)
     - region by the ports, no margin
     - margin measured on the tree (R27)
   * - register to port, distance
     - 153.9 to 177.5 um
     - 10.7 to 28.6 um
     - 152.1 to 186.1 um
   * - cells after the register, worst path
     - 4 (an inverter, 3 buffers)
     - 3 (an inverter, 2 buffers)
     - 6 (an inverter, 5 buffers)
   * - clock pin to port, worst path, SS
     - 216.4 ps
     - 214.9 ps
     - 255.6 ps
   * - output stream, top's own timing, SS
     - +105.0 ps
     - +108.4 ps
     - +76.8 ps
   * - output stream, flat timing, SS
     - +81.3 ps
     - +102.6 ps
     - +55.6 ps
   * - top's setup at SS, final stage
     - +21.5 ps
     - +25.4 ps
     - +34.4 ps
   * - top's hold, final stage
     - +9.7 ps
     - +7.8 ps
     - +9.0 ps
   * - flat setup WNS at SS, hold WNS at FF
     - +21.1 ps, +8.8 ps
     - +19.5 ps, +8.3 ps
     - +21.1 ps, +8.8 ps

The region shortened the wire but not the delay, since without a miss no
repair sized the stage's small cells up. It cost flat setup and the top's
hold: the path from ``m_axis_tready`` to the moved registers, whose input
delay also counts from the reference register, now ran between registers
that share little of the tree, so hold repair at the fast corner put
58.7 ps of buffers on it, and that path set the flat WNS at +19.5 ps.
Releases 1.0 and 1.1 keep their output stage where it was, and so does the
grade.

The margin measured on the tree. The tree stage now measures both
references and the repair stages take the difference off the output
stream's budget (``flow/scripts/output_margin.tcl``). With ``A(r)`` the
slow corner's clock arrival at register ``r``, midway between early and
late as the constraints' reference takes it:

- the top's reference ``R_top`` is the arrival of the register that the
  constraints choose, the one nearest the mean over the top's own
  registers;
- the flat reference ``M_all`` is the mean over every register of
  ``clk``, where a tile's registers arrive at the tile's clock pin's
  arrival in the top plus the mean that the tile's abstract records from
  its own layout (``dmac_tile_slow.clock``: registers of ``clk`` and their
  mean arrival from the clock pin);
- the margin is ``max(0, ceil(R_top - M_all))``, in whole ps. Before the
  tree both references are the ideal edge and the margin is 0; the route
  stage reads the tree stage's figure (``cts/output_margin.txt``).

On R27's tree the top's 4,221 registers average 391.4 ps and the chosen
register stands at 391.4 ps; each tile's 4,123 registers average 171.8 ps
from its clock pin, which the tree reaches at 197.7 to 207.9 ps; every
register together averages 379.0 ps over 20,713. The margin is 13 ps.

The margin is a first-order figure, and after routing the gap came out
larger: the output stream keeps +76.8 ps in the top's own timing and
+55.6 ps in the flat, 21.2 ps apart. Three things part them. The flat
reference is one register, the one nearest the mean, not the mean itself.
Each reference gets its own credit for the clock path that it shares with
the output registers. The tree's arrivals move from the tree stage to the
final layout. With 55.6 ps left in the flat timing the grade's figures do
not depend on it; a path that missed by less than about 10 ps in the flat
timing and met in the top's own could do so under this margin.

The bench at 833 ps
~~~~~~~~~~~~~~~~~~~

The bench takes the core period from the sign-off, and release 1.1's case
generator derives two numbers of each case from a core period: the
time-out, and the least conflict figure of the run ``short_frames``, 95%
of its rate model at the ratio of the stream clock to the core clock. That
run is limited by the stream, so its figure per thousand core cycles falls
with the core period. At 833 ps the model gives 1,679 and the design
1,680, against the least of 1,741 that the generator sets for 909 ps.

The generator therefore takes the core period and the cases folder as
arguments (``--core-period-ns``, ``--out``), and the bench reads its
cases from the folder that the plusarg ``+cases`` names, release 1.1's
folder when none is given. We chose a folder for each period over a bar
that the bench derives from both clocks for three reasons.

- The least figure comes from the generator's rate model of the
  compactor, lists and arbiter, and the time-out from its estimate of
  each run's cycles. A bar in the bench would need a second copy of that
  model in SystemVerilog, or a scaling rule that holds only where a run is
  bound by the stream.
- Release 1.1's cases stay byte for byte R21's, so each of its bars,
  1,741 included, is unchanged. A bar derived in the bench could round
  differently at 909 ps.
- A configuration reads another period's cases only where its own runs
  name that folder, and a wrong folder shows: the grade's
  ``short_frames`` fails on release 1.1's cases.

The change is part of release 1.1's patch, ``eco/release_1_1.patch``,
which equals the sign-off's reference copy of the bench and release patch.
``make eco-source`` applies it, writes release 1.1's cases for 909 ps in
``build/eco/source/tests/cases`` and the grade's for 833 ps in
``build/eco/source/tests/cases_833ps``, and compares the two sets.

``scripts/compare_cases.py`` requires both sets to hold the same stimulus
and expected readouts, byte for byte, and to differ only in the
time-outs (every run, at the same number of cycles) and in the least
figure of ``short_frames`` (1,741 at 909 ps, 1,595 at 833 ps). No check,
run, seed or watchdog of the bench changes, and the other eleven runs keep
their bars. ``make grade-bench`` runs all twelve runs at 833 ps on the
grade's set, and shows three bad inputs refused: ``short_frames`` on
release 1.1's cases, ``short_frames`` with its least figure set one above
the figure that the grade's run measures, and a stimulus word changed by
one bit in the case comparison.

Each sign-off configuration gives the bench its period with
``+period_ns``, which the sign-off adds from the configuration's clock,
and its case set with ``+cases`` in each run of its design description
(``signoff/designs``):

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - ``+period_ns``
     - case set
     - least figure of ``short_frames``
   * - ``dmac_tile``, ``dmac_top`` (release 1.0)
     - ``tb/dmac_tb.sv``
     - 0.909
     - ``tests/cases`` (release 1.0's)
     - 1,741
   * - ``dmac_tile_eco``, ``dmac_top_eco`` (release 1.1)
     - release 1.1's, from the patch
     - 0.909
     - ``build/eco/source/tests/cases``, the bench's default
     - 1,741
   * - ``dmac_tile_1200``, ``dmac_top_1200`` (release 2.0)
     - release 1.1's, from the patch
     - 0.833
     - ``build/eco/source/tests/cases_833ps``, named by ``+cases``
     - 1,595

The bench takes the two from separate plusargs and does not compare them.
A run at 909 ps given the 833 ps set would be held to the lower bar of
``short_frames`` (1,595 in place of 1,741) and to time-outs that are 8%
shorter. Only the design descriptions above keep each configuration on
its own set, and no check refuses a 909 ps run on the 833 ps set; the
reverse, the grade on release 1.1's set, fails ``short_frames`` (``make
grade-bench``).

The run ``peak`` gives 1,999 deltas per thousand cycles at 833 ps, where
release 1.1 gives 2,000. The design loses no update. It issues the
window's 8,192 updates in 4,096 cycles, two in every cycle. The bench
takes the window's edges at the stream clock edges that accept the two
marked beats and counts the core clock edges between them. At 833 ps those
edges are 1,877 stream periods apart, which is 4,096.5 core periods, so
the bench counts 4,097 cycles. At 909 ps a stream period is exactly two
core periods and the count is 4,096.

Release 2.1, Spare cells
------------------------

Release 2.1 is release 2.0 laid out anew at both levels with spare cells
in its base layers, so that a fix after tape-out can be made in the metal
and via layers alone. The RTL, bench, constraints, limits and targets are
release 2.0's. Releases 1.0 and 1.1 build from the same checkout as
before, and release 2.0 builds from its own commit.

What a metal-only fix needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix changes a few gates of logic and now and then a register. It needs
those cells already placed near the logic that it changes, with inputs
that can be cut from their ties and outputs that can be routed in metal.
A spare register must also stay testable once it is taken into use, so
it is clocked from the tree and sits on a scan chain from the start.

The kit
~~~~~~~

Every cluster holds the same 13 cells from the approved list, in two
abutting rows of 2.646 um each.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - inputs on
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - TIEHI
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - TIELO
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_R``
     - TIELO
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - TIELO
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - TIEHI
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - TIELO
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_R``
     - TIELO
   * - ``reg``
     - the level's most common scan flop, ``SDFHx1_ASAP7_75t_R`` at both
       levels
     - D on TIELO, SE on ``scan_en``, CLK on the tree of ``clk``
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - none

The cells of cluster NN are named ``spare_NN_ROLE`` and its tie nets
``spare_NN_hi`` and ``spare_NN_lo``. Every gate output is open. The gates,
ties and tie nets are dont_touch, so no repair removes or resizes them.
The register is left free of dont_touch, so that the tree stage can
clock it and repair can size it like any register. Its D pin is on
TIELO, so it holds 0 in functional mode, and it shifts with its chain in
test mode.

The register's kind is taken from the netlist when the clusters are
placed. The grade tile's scan swap gives all 4,109 flops LVT, but the
placement stage's first timing-driven global placement sizes every cell
for setup, and that sizing treats the threshold voltage as one more size
of a cell. It gives RVT (the same area and about a sixth of the leakage)
to every flop whose paths keep their slack with it: 3,743 of the 4,109
become RVT there, nearly all with more than 140 ps of slack as RVT and
none of the 16 with less than 20 ps. No step of the flow holds a flop's
threshold voltage, so the repairs after the tree and on the global routes
move more of them, and the final tile has 175 LVT and 3,934 RVT flops.
The tile's spare register is therefore the RVT ``SDFHx1`` like the top's,
whose flops are RVT from synthesis on. The figures come from counts on
each stage's database of release 2.1 and from replays of the placement
stage's commands one at a time (R34); the base is frozen, so release 2.2 keeps
them. (The 3,560 RVT ``SDFHx1`` that earlier text gave for the placed tile
counted the 21 spare registers with the design's 3,539.)

Grid and reach
~~~~~~~~~~~~~~

Every standard cell of a level, taps and fill included, lies within
25 um (Manhattan, from the cell's centre to a cluster's outline) of a
cluster. Cells in the top's channels between tiles are excepted. The
clusters keep out of the macros' halos, the placement blockages (the
grade tile's rail blockages), the top's channels and the tile's pin-edge
band, the 8 um along the north edge that the floor plan keeps for the
port logic.

Diamonds of radius r, centred on the points (i r, j r) with i + j even,
cover the plane. ``flow/scripts/spares.tcl`` lays that grid over the core
with r equal to the reach less a sampling margin, and measures coverage
on a sample every micron along each row's centre line. It first places a
cluster for each site of the pin-edge band that nothing reaches yet,
then one at each grid point whose diamond still holds an unreached
sample, each at the legal place nearest to the point, and last one for
each sample that the moved grid points left out of reach. Legal places
come from a query of the rows, the fixed cells, the macros, the
placement blockages, the channels and the band, so no coordinate is
typed.

The tile's weight SRAMs stand right under the pin-edge band and span
33.6 um together. A site of the band over their middle lies 17.9 um in x
and 8.0 um in y from the nearest place outside the band and the halos,
25.9 um in all, so the 25 um reach cannot be met there without a cluster
in the band. We keep the band free and give its sites a reach of
26.5 um (setting ``spare_band_reach``). The worst cell of the band in
R31 is 25.65 um from its cluster.

The clusters are placed after the placement stage has legalized and
repaired the logic, fixed (FIRM) there, and the cells under them are
legalized again. Each spare register then goes into a chain of ``clk``
just ahead of the chain register nearest to it, so the longest chain
grows from 2,055 to 2,065 flops. A first build (R29)
covered only the cells that placement had left, and the route stage's
repair put three buffers of long nets 27.0 to 34.3 um from a cluster, in
the empty rows north of ``u_tile0`` and in the strip north of
``u_tile3``. The grid therefore covers every row.

.. list-table::
   :header-rows: 1

   * - level
     - rows outside the channels
     - clusters
     - spare cells
     - area
     - share of the level's cells
   * - ``dmac_tile``
     - 8,059 um2
     - 21
     - 273, and 42 clock buffers
     - 30.01 um2
     - 1.25% of 21,802
   * - ``dmac_top``
     - 37,093 um2
     - 56
     - 728, and 112 clock buffers
     - 80.02 um2
     - 2.88% of 25,249

The tile comes out near the 1% that the plan expects. The top's share is
nearly three times that, because its rows spread over the strips between
and around the tiles and SRAM columns, with 0.66 cells per square micron
of row against the tile's 2.7, and the reach is set by area. Figures are
from R31's final layouts (``make grade-cells-LEVEL-final`` and the
floorplan check); the share counts the kit's cells against all the
level's standard cells, spares included.

Clock of the spare registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a first build with the grid over every row (R30) the spare registers
were ordinary sinks of the tree builder. Those in the empty rows north of
``u_tile0`` and in the strip north of ``u_tile3`` stretched the top's whole
tree: at the tree stage the top's registers' mean arrival rose from
397.6 ps (the same placement with the spare registers left off the clock)
to 448.3 ps, the tiles' clock pins from 190 to 205 ps to 244 to 252 ps,
and the top's signed-off setup at SS fell from +35.8 ps (R27) to
+29.5 ps, on the input ``m_axis_tready``, whose budget counts from that
mean.

The tree stage (``flow/scripts/cts.tcl``) therefore takes the spare
registers' clock pins off the clock net before the tree is built, and
hangs each on the built tree as it hangs an SRAM clock pin: a tap buffer
beside a load of an ungated leaf, a long branch, and a buffer beside the
register. The leaf is the one that brings the register nearest the mean
arrival of the design's registers, ranked by the SRAM pins' model and the
best six tried with the timer at SS. An ungated leaf keeps the spare free
of the design's clock gates, which come after it, so a tile's spares
arrive 9 to 28 ps before the tile's mean, and the top's from 54 ps before
to 43 ps after its mean (R31). The two buffers of each spare register,
``clock_spare_NN_reg_tap`` and ``clock_spare_NN_reg``, are counted with
its cluster.

Checks
~~~~~~

The floorplan check (``scripts/check_floorplan.tcl``) holds, on the
grade's placed and final layouts of both levels, every cluster against
the list that the placement stage writes: the kit complete, the reach,
the keep-outs, every gate input on its own cluster's ties, every output
open, the dont_touch marks, and each register's D on TIELO, SE on
``scan_en``, its clock from the tree of ``clk`` and its place on a whole
chain. ``make grade-spares-bad`` plants three faults in copies of the
tile's placed database and requires each to fail: a cluster removed, a
spare gate input on a signal net of the design, a spare register taken
off its chain. The cell list gives every figure with and without the
spares, and counts off-list cells over both. The scan shift runs through
every chain with the spares in, and the tile's equivalence with its RTL
proves with them in, since with ``scan_en`` at 0 nothing reads a spare.

Use in release 2.2
~~~~~~~~~~~~~~~~~~

Release 2.2 (section Release 2.2) is the first metal-only change on
release 2.1's routed top. A spare that it uses keeps its cell and its
place, so its ``[frozen]`` table keeps the base layers with no except.

Release 2.2, an overlong frame dropped to tlast
-----------------------------------------------

Release 2.2 is release 2.1 with one functional fix made in the top's metal
and vias alone, as a part gets it after its masks are cut: a data frame's
beats from ``n = 1,024`` up to and including ``tlast`` are dropped, where
releases up to 2.1 wrap the index to 0 and take them as channel 0 and up
(Interface, section Overlong data frames). Release 2.1's tile is used
unchanged, and releases 1.0, 1.1 and 2.1 still build from the same
checkout with the same final layouts.

The function
~~~~~~~~~~~~

The parser already drops the payload of an unknown opcode in its idle
mode, up to ``tlast``. A data beat taken at ``n = 1,023`` now sends the
packet state to idle, whether or not it is the last, so the later beats
fall into that mode. No register is added. A term for ``tlast`` at
``n = 1,023`` would add nothing, since ``tlast`` sends the parser to idle
anyway, and it would leave a mutant that no test can kill, so there is
none. In the RTL the change is one condition and one branch of the packet
state (``frame_full``, eco/release_2_2_rtl.patch).

Two patches in ``eco/`` follow release 1.1's patch in a copy under
``build/eco/source_2_2`` (``make eco22-source``). The first brings the
bench, model and case generator, written from the interface text apart
from the RTL change; the second the RTL. The patched RTL synthesized alone
(``build/grade_1200_eco/dmac_top/synth``) is the reference of the
equivalence checks.

The bench
~~~~~~~~~

The run ``overlong`` holds a 1,024-beat frame with ``tlast`` on beat
1,023; a 1,025-beat frame with ``tlast`` on beat 1,024 whose beats 1,023
and 1,024 both have every lane over its threshold; frames of 1,026, 1,057,
1,100, 1,152 and 2,100 beats, the longest past beat 2,047, with headers
(readout, clear, weight base) in their tails that must be dropped; a
readout and a threshold write straight after a dropped tail; a stream
reset and, apart, a core reset inside a tail; and normal frames and ten
readouts whose values come from the model. Resend frames after the
readouts show any stored value that a tail changed.

``make eco22-bench`` requires the run to pass on release 2.2's RTL and to
fail on release 2.1's (``BENCH FAIL readout 1``: beat 1,024 taken as
channel 0). The existing run ``short_frames`` holds a 1,030-beat frame, so
its expected readouts differ from release 1.1's and it fails on release
2.1's RTL too.

Each case set now records the core period that it was written for, and the
bench refuses a set made for another period than its ``+period_ns``
(``BENCH FAIL cases written for a core period of 909 ps, run at 833 ps``,
also a step of ``make eco22-bench``). This closes the weakness of the two
plusargs that release 2.0 listed.

The sign-off allows twelve bench runs, and release 2.1's configuration has
twelve. Release 2.2's configuration therefore runs ``rounding_overlong``
in place of ``rounding``: the operations of ``rounding`` followed in the
same case by those of ``overlong``, with no reset between (the overlong
part opens with a weight base write, which runs the clear). Its first 32
readouts are those of ``rounding``. The separate cases ``rounding`` and
``overlong`` remain for make's own targets.

The mapping
~~~~~~~~~~~

The change is written once as slots (``eco/release_2_2_change.txt``):
which pin of which kit role goes onto which net. ``eco/choose_spares.tcl``
takes the centre of the design cells that the change touches (the two
``mode`` registers and the drivers of the nets that it reads), ranks the
clusters whose gates are all unused by their distance to it, and gives
slot 1 the nearest and slot 2 the next. It writes the mapping
(``eco/release_2_2.map``), which is committed and is the input of the ECO
stage, not its product; ``make grade-eco22-map-check`` writes it again and
compares.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``spare_51_nand2_0``
     - ``_08399_`` (beat_start inverted), ``_08395_`` (in_data)
     - ``eco_payload_n``
   * - ``spare_51_nor2_0``
     - ``_08406_`` (beat_pop inverted), ``eco_payload_n``
     - ``eco_payload_pop``
   * - ``spare_51_nand2_1``
     - ``eco_payload_pop``, ``net9977`` (index[9])
     - ``eco_payload_pop_high_n``
   * - ``spare_51_inv_0``
     - ``_14583_`` (next state of mode[0])
     - ``eco_mode_next_0_n``
   * - ``spare_51_oai22``
     - ``eco_mode_next_0_n``, TIELO, ``eco_payload_pop_high_n``,
       ``_09985_`` (NAND of index[8:0])
     - ``eco_mode_next_0``, to ``u_parser.mode[0]`` D
   * - ``spare_14_inv_0``
     - ``_14587_`` (next state of mode[1])
     - ``eco_mode_next_1_n``
   * - ``spare_14_oai22``
     - ``eco_mode_next_1_n``, TIELO, ``eco_payload_pop_high_n``, ``_09985_``
     - ``eco_mode_next_1``, to ``u_parser.mode[1]`` D

Each mode bit becomes ``next | (payload pop & index == 1,023)``, and idle
is ``2'b11``, so OR-ing the term into both bits gives idle whatever the
old next state, and a reset, which also gives idle, is unchanged. The
index's NAND of bits 8 to 0 is the latest of the signals (it arrives at
about 950 ps at SS), so it enters the last gate directly; the first try
(R35) put it four gates ahead and missed setup into ``mode[0]`` by 5.5 ps,
because that register's clock comes 65 ps before the index's. The
clusters are 17.7 and 18.6 um from the touched cells' centre.

Nets touched, by the mapping: 5 lose a pin and are routed anew
(``_14583_``, ``_14587_``, whose only sink was the ``mode`` D pin, and the
tie nets ``spare_51_hi``, ``spare_51_lo``, ``spare_14_lo``), 7 are made,
and 5 are tapped (they keep their wiring and gain branches): 17 in all,
against the target of at most 60. The targets of 0 cells added, removed,
resized and moved follow from a change made with spares alone.

The metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring nets and the clock trunks on an incremental
route of a routed database, and cannot lower its top layer there, so the
stage works as follows (``make grade-eco22-dmac_top``).

- Start. Release 2.1's final top and tile, as make rebuilt them, are
  compared by checksum with the released layout of R32
  (``eco/release_2_1.sha256``: the top's DEF and netlist, the tile's DEF,
  netlist, abstract and timing views), and the stage stops on any
  difference. ``make grade-eco22-start-bad`` shows the comparison refusing
  a copy whose top DEF has one coordinate changed. The start's dont_touch
  marks, which a DEF does not carry, are listed.
- Route (``eco/metal_route.tcl``). A session of its own reads the final
  DEF, applies the mapping, and holds every net that the mapping leaves
  alone as special wiring, each wire, patch and via as it stands. A net
  that loses a pin loses its wire and must have none above M5; a tapped
  net keeps its wire. The router then routes the touched nets on M2 to M5
  (pins on M1), curing antennas with metal alone. The session stops on a
  routing marker, a wiring fault, an antenna violation, a cell count that
  changed, or new wire above M5.
- Splice (``eco/splice_def.py``). The patched DEF is the start's DEF line
  for line, but for the touched nets' entries, which come from the route,
  and the new nets at the end of the NETS section. The components and pins
  must equal the start's. A tapped net keeps every path of its wiring:
  where the router re-split a segment the split is kept, and a patch that
  it dropped is put back.
- Final (``eco/metal_final.tcl``). The patched DEF is the final layout. A
  session reads it, restores the dont_touch marks, and checks the
  placement, the supplies, the wiring by metal, the antennas and the
  routing rules on the whole top, then writes the database, netlist and
  parasitics; the GDS is merged with release 2.1's tile.

The route takes seconds. No cell is added, removed, moved, resized or
swapped, fill included, and no wire or via from V5 up changes.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/dmac_top_1200_eco.toml`` includes the locked ``dmac_top_1200``
limits unchanged and reads release 2.1's tile views and the tile's own
sign-off run. Its ``[frozen]`` table starts from release 2.1's final top
and keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order`` and ``outline``, and the layers V5 to M9, with no
except. Its goals are the ECO targets above. Timing is held at 833 ps with
OCV and uncertainty at SS, and hold at every corner, in both modes, as
for release 2.1.

Spares in use
~~~~~~~~~~~~~

A spare that the change uses becomes a design cell. The cell list, given
the mapping, counts it with the design in every figure and gives the
spares used and left: 7 cells of 2 clusters used, 833 spare cells (721 of
the kit and 112 clock buffers) and 54 whole clusters left at the top, and
the tile's 21 clusters all left. The floorplan check, given the mapping,
holds the unused spares to their ties and open outputs and each used one
to the mapping: each listed pin on its listed net, each unlisted input on
its own cluster's tie, each unlisted output open, so neither check passes
on a used spare by its name alone. ``make grade-eco22-spares-bad`` shows
the check failing on a used spare with a mapped input put back on its tie
and on an unused spare with an input on a design net.

Checks on release 2.2's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's equivalence of the final netlist with the patched RTL
synthesized alone, and with the RTL itself, its gate-level bench on the
final netlist, and the project's scan shift through every chain, the
four-state bench on the final netlists, the floorplan check, flat timing
across the hierarchy, port timing and the cell list all run on release
2.2's final top with release 2.1's tile (``make grade22-CHECK``). The
grade's view target writes release 2.2's top views beside release 2.1's.

Release 3.0, power recovery of the 1.1 GHz part
-----------------------------------------------

Release 3.0 is release 2.2's function (the rounding readout and the
overlong frame dropped) laid out anew at both levels at 909 ps, with
spare cells in the base layers as in release 2.1, and with the logic's
power on the workload cut by at least 15% against release 1.1 (R14). The
SRAMs count at their stated power, which no design change moves, so the
cut is taken from the logic alone: the tile at most 32.6 mW (R14 34.19 mW,
24.10 mW of it SRAMs) and the top at most 156.1 mW with four such tiles.
The top's own logic, its power less its tiles' and its SRAMs' figures,
is held to 85% of R14's 7.871 mW, 6.690 mW, by ``make own-logic-power``
after the sign-off runs. Every other target of section Targets holds as
before.

The figure is the sign-off's power at the typical corner over the whole
workload run, with the stimulus that release 1.1's generator wrote
(``make cases-check`` compares it byte for byte). The bench, its cases and
the power run's window are release 2.2's as locked.

Baseline
~~~~~~~~

We measured before changing anything. R39 rebuilt release 1.1 from its
release commit, and its final layouts equal R14's. The sign-off's power
figures split into groups, and ``scripts/power_breakdown.py`` splits them
further by unit and by clock cell, and counts the registers that are
clocked while they hold their value from the workload's activity at
every pin. The record of R39 and R40 gives the tables.

.. list-table:: Logic power of release 1.1 (R39, equal to R14), mW
   :header-rows: 1

   * - level
     - logic
     - clock network
     - registers
     - combinational
     - leakage (inside the others)
   * - ``dmac_tile``
     - 10.087
     - 2.429
     - 3.967
     - 3.691
     - 0.019
   * - ``dmac_top``, own
     - 7.871
     - 2.467
     - 3.863
     - 1.541
     - 0.034

The causes, ranked by the power they take:

- At the top, registers on ungated clocks that hold their value through
  a multiplexer: the compactor's beat queue, the input FIFO's words, the
  broadcast stages towards the tiles, the thresholds, the parser's weight
  and issue words (5.15 mW of clock pin and tree power spent in cycles
  without a change, 4.2 mW of it on ungated clocks).
- In both levels, clock buffers that toggle at every edge in front of
  pins that need few edges: the pairs of buffers that bring each SRAM
  clock pin to the registers' latency (0.71 mW in the tile, 0.54 mW at the
  top), and the tree's BUFx12f and BUFx8 leaves (0.97 and 0.90 mW).
- In the tile, the bank's forwarding entries, which shift on every update
  (two 192-bit copies per update), and the multipliers' stage registers.
  The tile's port registers hold 99% of cycles but stay on the ungated
  clock (section Enables).

Release 2.1's flow adds one more cause, measured in R40 on release 2.2's
RTL laid out with release 3.0's flow before any change: each spare
register hangs on the tree through two BUFx6f buffers that toggle at
every edge, 0.30 mW in the tile and 1.15 mW at the top.

Stages of measurement
~~~~~~~~~~~~~~~~~~~~~

A change to clock gates, registers or the tree is judged after clock-tree
synthesis, since a placed database has ideal clocks and shows no tree,
and a combinational or threshold-voltage change at placement. Each is
measured against the layout before it at the same stage with the same
gate-level workload, and the final figure is the sign-off's on the final
layouts.

Enables
~~~~~~~

R14's workload showed that most of the top's clock power went into
registers that were clocked at every edge while they held their value
through a multiplexer. We move those registers behind clock gates of the
approved list (the clock gate wrapper, held open by ``scan_en`` in shift
mode) and remove their hold multiplexers. Registers that share one enable
share one gate. A memory written in place (the input FIFO, the beat queue
and the thresholds) gets one gate per word, opened by its write and the
word's decode.

Each enable is release 2.2's own next-state condition for that register,
so a gated register loads in exactly the cycles in which release 2.2's
register takes a new value. A reset is ORed in only where release 2.2
resets the register, and only the core reset. The thresholds and the
weight base are the only such registers here, and their gates must be open
while the synchronous reset acts. The clear is ORed into no new enable,
because it must leave the thresholds, the weights and the output FIFO as
they are. Valids, pointers and counters stay on the ungated clock, and so
do the port registers of both streams.

.. list-table::
   :header-rows: 1
   :widths: 9 20 6 6 22 19 18

   * - unit
     - registers
     - bits
     - clock
     - next state in release 2.2
     - gate enable
     - reset or clear ORed in
   * - ``u_stream_in``
     - ``fifo_word[k].data``, k = 0 to 7, one gate each
     - 8 x 67
     - ``isp_clk``
     - ``input_valid & write_pointer[2:0] == k``
     - the same
     - none. Neither reset changes the FIFO's storage.
   * - ``u_stream_in``
     - ``beat_start``, ``beat_last``, ``beat_user``, ``beat_data``
     - 67
     - ``clk``
     - ``load`` (``~flush & ~core_reset & ~empty & (~beat_valid | beat_pop)``)
     - ``load``
     - none. A core reset keeps the head beat, and ``~core_reset`` is part
       of ``load`` already.
   * - ``u_parser``
     - ``issue_index``, ``issue_data``, ``issue_threshold``
     - 82
     - ``clk``
     - ``data_pop``
     - ``data_pop``
     - none
   * - ``u_parser``
     - ``g_threshold[k].data``, k = 0 to 3, one gate each
     - 4 x 64
     - ``clk``
     - 0 on ``core_reset``, else ``beat_data`` on
       ``threshold_write & index[1:0] == k``
     - ``(threshold_write & index[1:0] == k) | core_reset``
     - core reset, which zeroes the word. Not the clear and not the stream
       reset, which keep it.
   * - ``u_parser``
     - ``base``
     - 8
     - ``clk``
     - 0 on ``core_reset``, else ``beat_data[15:8]`` on
       ``header_pop & opcode == 3``
     - ``(header_pop & opcode == 3) | core_reset``
     - core reset, as for the thresholds
   * - ``u_parser``
     - ``weight_tile``, ``weight_first``, ``weight_final``,
       ``readout_shift``
     - 23
     - ``clk``
     - ``header_pop``
     - ``header_pop``
     - none
   * - ``u_parser``
     - ``weight_column``, ``weight_data``
     - 72
     - ``clk``
     - ``weight_write``
     - ``weight_write``
     - none
   * - ``u_compactor``
     - ``g_entry[k].data`` (the beat queue), k = 0 to 3, one gate each
     - 4 x 90
     - ``clk``
     - ``beat_valid & queue_write[1:0] == k``
     - the same
     - none
   * - ``u_compactor``
     - ``work_deltas``, ``work_row``, ``work_column``
     - 85
     - ``clk``
     - ``load``
     - ``load``
     - none
   * - ``u_compactor``
     - ``push_a_entry``
     - 25
     - ``clk``
     - every cycle
     - ``push & need_a``, the condition that sets ``push_a_valid``
     - none
   * - ``u_compactor``
     - ``push_b_entry``
     - 25
     - ``clk``
     - every cycle
     - ``push & need_b``, the condition that sets ``push_b_valid``
     - none
   * - ``u_readout``
     - ``request_position``, ``request_shift``
     - 13
     - ``clk``
     - ``issue``
     - ``issue``
     - none

That is 25 gates over 1,552 register bits. The list entries are the one
case gated by their valid rather than by release 2.2's condition. Release
2.2 loads them at every edge, but their only reader is the list's register
file write port, and only in a cycle in which ``push_a_valid`` or
``push_b_valid`` is set, so no port of the top or of a tile can show the
values that they no longer take while their valid is low.

Enable timing at the top
^^^^^^^^^^^^^^^^^^^^^^^^

An enable is timed to the gate's own clock pin, which sits ahead of the
registers that it drives. We read both from the top's clock tree database
of R40 (``build/dmac_top/cts/cts.odb``) with the router's
timer, at SS with propagated clocks and the functional constraints. Its 13
existing gates have clock pins 54 to 122 ps ahead of the mean of their
registers, and a library setup of 38 to 92 ps (ICGx3 to ICGx8DC). The
budget of an enable path, from the launching register's clock pin to the
gate, is therefore

    909 ps - 27 ps (uncertainty) - 92 ps (gate setup) - 122 ps (advance) = 668 ps

taken at the worst of both figures, without the credit for common clock
path pessimism (28 to 50 ps on these paths). The launching registers sit at
the latency of the gated ones (the top's ungated registers arrive at 431
to 459 ps), so the figure needs no further term. On ``isp_clk`` the same
terms give 1,818 - 55 - 92 - 122 = 1,549 ps.

The arrival of each enable is taken from the same database, where release
2.2's enable net drives the hold multiplexers: the root of that net, ahead
of its buffer tree, with the worst path through it. A gate loads that net
with one pin instead of tens or hundreds of multiplexers, so the figures
below are upper bounds for the unchanged logic. Where a decode term is added we count one level
more, about 40 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 14 12

   * - gate
     - worst source register
     - levels
     - enable, ps after launch
     - margin, ps
   * - FIFO words (8)
     - ``input_valid``, ``write_pointer``
     - 2 (estimate)
     - 150 (estimate)
     - 1,400
   * - head beat
     - ``u_stream_in.g_write_sync[2].u_sync.sync`` (through ``empty``)
     - 3
     - 366
     - 302
   * - issue
     - ``u_readout.issuing`` (through the barrier and ``beat_pop``)
     - 4
     - 322
     - 346
   * - thresholds (4)
     - ``u_readout.issuing``
     - 7 + 1
     - 370 + 40
     - 258
   * - base
     - ``u_readout.issuing``
     - 10
     - 550
     - 118
   * - header
     - ``u_readout.issuing``
     - 8
     - 421
     - 247
   * - weight word
     - ``u_stream_in.beat_user``
     - 8
     - 377
     - 291
   * - queue entries (4)
     - ``u_encoder.write_mask``, ``u_compactor.queue_write``
     - 5 (estimate)
     - 300 (estimate)
     - 368
   * - working beat
     - ``u_list_b.read_pointer`` (through ``room_b``, ``push``, ``load``)
     - 15
     - 527
     - 141
   * - list entries (2)
     - ``u_list_b.read_pointer`` (through ``room_b`` and ``push``)
     - 13 + 1
     - 478 + 40
     - 150
   * - readout request
     - ``u_readout.rows_reserved``
     - 3
     - 327
     - 341

The base and the working beat have the least margin, about 120 and 140 ps.
Both run through the top's longest control cones (the barrier, and the
list room check of the compactor's push), which already limit the hold
multiplexers that they replace. Synthesis of the changed RTL alone, with
its own layout estimate, names the working beat's enable as the top's
latest path, met with 14 ps to spare (from ``u_compactor.work_mask``
through the pair select, ``need_a``, ``push`` and ``load``, 15 cells),
where release 2.2's RTL gave 0 ps on a path of the encoder. These are
estimates before placement. The layout's timing of the gate enables is
the figure that counts.

The head beat's gate takes its enable through ``empty``, from the write
pointer's synchronizer, so the input FIFO's words stay a qualified
crossing, now through a clock gate instead of a multiplexer select.

Causes left ungated at the top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``u_readout.m_axis_tdata`` and ``u_stream_in.input_data`` are the port
  registers of the two streams and keep the ungated clock and its port
  budget.
- The broadcast stages (``u_broadcast``: ``tile_weight_data``,
  ``stage1_weight_data``, ``tile_weight_column``, ``tile_a_*`` and
  ``tile_b_*``, ``stage1_a_entry`` and ``stage1_b_entry``,
  ``tile_request_*`` and ``stage1_request_*``, 1.24 mW of R14's holding
  power) are loaded at every edge in release 2.2, and every one drives a
  tile input port. An enable of "source changed at the last edge" repeats
  release 2.2's values once a copy has equalled its source, as from an
  all-zero or all-one start. From a random power-up state, though, a gated
  copy keeps its own value until its source next changes, which no reset
  forces (the sources have none), and the tile ports show that value while
  their valids are low. The cycle comparison's run from a random start
  finds exactly this, so these stages stay ungated.
- ``u_broadcast.tile_clear_row`` and ``stage1_clear_row`` (30 bits) and
  ``tile_weight_tile`` and ``stage1_weight_tile`` (10 bits) drive tile
  ports as well, and are too few bits for a gate and a change flag.
- ``u_compactor.work_mask`` (8 bits) changes in 27% of cycles, so a gate
  would cost about what it saves.
- ``u_parser.index``, ``u_readout.position`` and ``return_count``,
  ``u_clear.index`` and the list pointers are counters and stay ungated.
- ``u_encoder``'s stages and ``u_list_a``/``u_list_b``'s head buffers are
  behind gates already. The head buffer's gate is open in 78% of cycles
  while its second and third entries hold in 99%, so a gate for each entry
  would save a further 0.2 mW or so.

Forwarding entries written in place
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.2's bank shifts its forwarding sums on every update:
``stage9_sum`` takes ``stage8_sum`` and ``stage10_sum`` takes
``stage9_sum``, 390 register bits clocked for one new sum (the stage 9
row and two sums). Release 3.0 keeps stages 7 and 8 and the SRAM's write
port as they are, and writes the stage 9 sum in place:

- Two entries of ``24 x LANES`` bits, ``entry0_sum`` and ``entry1_sum``,
  each behind its own clock gate, and a view bit ``view9`` on the ungated
  clock that names the entry holding release 2.2's ``stage9_sum``.
- When stage 9 loads (release 2.2's enable, ``stage8_valid`` with the
  reset and the clear), ``stage8_sum`` goes into the other entry and
  ``view9`` moves to it. The entry that stage 9 held before the edge then
  holds the sum that release 2.2's ``stage10_sum`` takes at that edge.
- Release 2.2 reads ``stage10_sum`` only in the cycle after it took stage
  9's sum, since ``take_stage10`` needs ``stage9_valid``, which loads
  stage 10 at the same edge. So stage 10 needs no entry of its own, and two
  entries always suffice.
- The adder's select of each entry is registered one edge ahead from the
  view after the edge, so the add keeps release 2.2's four-term select and
  the read-modify-write loop keeps its depth.

One update now clocks 198 bits (the stage 9 row and one entry) in place
of 390. The sums have no reset in release 2.2 and load during a reset, so
after two reset edges the entry under ``view9`` holds release 2.2's stage 9
sum from any start. In a cycle in which stage 8 loads for a reset or a
clear alone, its sum may differ from release 2.2's; that sum reaches only
the SRAM's write data while the write enable is low (the clear's own
write masks it to zero), and no update forwards it. The cycle comparison
passes on every case, from zero, one and random starts.

The entry gates' enable takes ``stage8_valid``, the reset, the clear and
``view9`` through two levels of logic. With the tile's figures from R40's
clock tree (gate setup up to 93 ps, gate clock pin up to 140 ps ahead of
the launching registers) the budget is 909 - 27 - 93 - 140 = 649 ps.

Causes left as they are in the tile
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The port registers (``cfg_wr_data_q``, ``bc_*_q``, ``cfg_ro_*_q``,
  ``cfg_clear_row_q``) stay on the ungated clock with their port budgets.
- The multipliers' ``stage6_weight`` (64 bits each, loaded on valid, 99.5%
  of loads equal) would need an enable from a comparison with the SRAM's
  new word, which costs about what it saves.
- The multipliers' products and the bank's ``stage7_data`` and
  ``stage8_sum`` load on valid already; their holding share is data that
  repeats, which no enable can tell apart.
- The bank's ``stage5_row`` and ``stage6_row`` (6 bits each, about
  0.012 mW each in R39) and the readout's two shift stages (7 bits each)
  are too few bits for a gate and its enable.

Clock trees
~~~~~~~~~~~

We designed both levels' trees from the clock power of the tile's first
release 3.0 layout. There the clock network took 2.84 mW of the tile's
10.41 mW of logic. Three causes stood out:

- The tree builder balanced the tile to about 5 ps of skew. It did so with
  small leaves (13 to 22 registers) on ``BUFx12f`` cells that reached only
  23 ps of slew at the slow corner, and with chains of buffers that only
  delay. The tile had 346 tree buffers in up to seven levels.
- Each SRAM clock pin had two ``BUFx6f`` buffers and a branch of 75 um on
  average between them. The branch was chosen for its delay, since the pin
  was aimed at the latency of its registers.
- The SRAM inputs' 50 ps of hold then took 812 hold buffers (0.21 mW)
  ahead of the SRAMs, most of them on address and data nets.

The register clock pins, the leaf wires and the SRAM clock pins themselves
(25 fF each) switch at every edge whatever the tree is, so they set what
the tree can save.

Tile
^^^^

- Skew bound. The tree builder keeps 37 to 39 ps of skew in reserve for
  routing. Under a bound below that reserve it builds for the least skew.
  With ``clock_max_skew`` at 40 ps it fills the leaves up to the slew aim
  (most leaves drive 24 to 48 registers) and leaves out the delay chains.
  The tree comes out with 7.5 ps of skew by its own report, in 206 buffers
  and paths of five to six buffers instead of 332 and six to seven.
- Root. The tree builder puts the root amid its sinks, up to 73 um from the
  ``clk`` pin, where the port's driver of the constraints (``BUFx4``) gave
  the root a 61 ps edge at the slow corner. The root now moves towards its
  pin until that wire is 50 um (``clock_port_reach``) and takes a
  ``BUFx24``. The root is common to every sink, so the balance stays, and
  its sharper edge shortens every path of the tree.
- Slew. A buffer of the tree whose loads see more than 50 ps at the slow
  corner (``clock_slew_aim``) takes the smallest larger cell that meets the
  aim and moves its loads by 2 ps at most. This keeps 10 ps in hand below
  the 60 ps limit after routing.
- SRAM clock pins. Each pin keeps a buffer beside it (``BUFx6f``, 43 ps at
  the pin's 25 fF), and its tap is a ``BUFx4``. The pin is aimed 30 ps
  (``sram_clock_lead``) ahead of the registers that launch into it. Of the
  nets that bring it within 10 ps of that aim, the one with the shortest
  branch is taken. An earlier SRAM clock only widens its inputs' hold, and
  the inputs had 144 ps of setup slack or more at the tree stage. The
  branches are now 28 um long on average, where they were 79 um.
- Buffer sizes. We tried smaller leaf and trunk cells (``BUFx4f``, ``BUFx5``
  and ``BUFx6f`` for every level). Under the tight skew bound the tree
  builder then made more and smaller leaves, which saved 0.1 mW at most, and
  a ``BUFx16f`` root cell changed the whole tree for the worse. The cells are
  left to the tree builder, and only the slew repair above resizes them.

Top
^^^

The top takes the same skew bound, slew aim and SRAM taps. The top's
baseline tree had 37 clock pins over 60 ps at the slow corner (up to
109 ps) on trunks that run over 100 um to the tiles and the notch without a
buffer. ``clock_buffer_distance`` of 80 um splits such wires. The delta
store's SRAMs stand up to 180 um from the nearest ungated net of the tree,
so their pins are aimed 20 to 100 ps early (lead 60 ps, tolerance 40 ps;
the top's SRAM inputs have 149 ps of setup slack or more), and a branch
over 80 um (``sram_clock_repeat``) gets a repeater halfway.

Results
^^^^^^^

In R44 each pair was built from one snapshot of the RTL with four threads, the
baseline with the tree settings of release 2.2, and measured with the
sign-off's power at the typical corner on the whole workload.

.. list-table:: Tile, final layout
   :header-rows: 1

   * - figure
     - R44 baseline
     - R44 tree
   * - power
     - 33.086 mW
     - 32.564 mW
   * - logic (power less SRAMs)
     - 8.974 mW
     - 8.452 mW
   * - clock network
     - 2.298 mW
     - 1.926 mW
   * - registers, combinational
     - 3.026, 3.649 mW
     - 3.035, 3.491 mW
   * - tree buffers
     - 332 (105 ``BUFx12f``, 207 ``BUFx6f``, 13 ``BUFx8``, 7 ``BUFx4``)
     - 206 (110 ``BUFx12f``, 72 ``BUFx6f``, 7 ``BUFx8``, 14 ``BUFx4``,
       2 ``BUFx10``, 1 ``BUFx24``)
   * - SRAM clock buffers
     - 52 ``BUFx6f``, 0.69 mW
     - 26 ``BUFx6f`` and 26 taps (24 ``BUFx4``), 0.57 mW
   * - hold buffers
     - 2,228, 0.24 mW
     - 1,126, 0.09 mW
   * - setup at SS (tree, global route, final)
     - +28.4, +16.1, +22.7 ps
     - +27.2, +15.0, +19.5 ps
   * - hold (tree, global route, final)
     - +9.5, +10.6, +9.4 ps
     - +9.6, +10.9, +10.0 ps
   * - worst clock slew at SS, final
     - 57.1 ps
     - 47.7 ps
   * - insertion of the timing view, SS
     - 145.2 to 195.3 ps, mean 174.7 ps
     - 116.3 to 187.7 ps, mean 166.5 ps
   * - mean insertion, TT and FF
     - 130.7 and 106.0 ps
     - 126.8 and 104.9 ps

The view's least insertion falls by 29 ps because the ungated registers,
which the delay chains no longer hold back, now arrive 12 to 14 ps ahead
of the gated ones. The greatest and the mean fall too. The spare registers'
clock buffers are left out of the slews above; they are built apart.

At the tree stage (``scripts/stage_power.sh``, same workload) the same pair
reads 33.180 and 32.660 mW, with the clock network at 2.447 and 2.040 mW,
so the gain seen after the tree holds to the final layout.

.. list-table:: Top, final layout, its own logic and SRAMs
   :header-rows: 1

   * - figure
     - R44 baseline
     - R44 tree
   * - power
     - 26.292 mW
     - 26.347 mW
   * - of it spare register clock buffers
     - 1.107 mW
     - 1.270 mW
   * - power less those buffers
     - 25.185 mW
     - 25.077 mW
   * - clock buffers
     - 406
     - 271
   * - clock pins over 60 ps at SS
     - 37, up to 108.6 ps
     - 1 (63.6 ps, a leaf that 16 spare taps load)
   * - setup at SS and hold, final
     - +28.1 and +5.6 ps
     - +58.0 and +3.8 ps

With four tiles the chip falls from 158.64 to 156.60 mW. The spare
registers' new chains of ``BUFx2`` (section Clock of the spare registers)
take their load off the leaves; with them R44's build of both changes keeps every clock pin within 52.8 ps in the tile and
56.4 ps at the top at the slow corner.

Spare cells at low power
~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps release 2.1's kit, reach and keep-outs (section Release
2.1, Spare cells). Two things change: how a spare register is clocked, and
which grid points of the clusters are kept.

Clock of the spare registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 2.1 every spare register had two ``BUFx6f`` of its own, a tap
beside a load of an ungated leaf and a buffer beside the register. Both
switch at every edge of ``clk``. On R40's layouts they took 0.296 mW of the
tile's logic and 1.146 mW of the top's own logic, and 36 of the top's 56
branches ran above the tree's 60 ps slew limit at the tree stage.

The tree stage (``flow/scripts/cts.tcl``) now hangs each spare register in
one of two ways:

- Straight on the nearest ungated leaf that clocks design registers, with
  no buffer, where that leaf's nearest load lies within
  ``spare_clock_span`` (40 um) and every load of the leaf stays within
  60 ps of slew at the slow corner. The spare then arrives as the
  registers of that leaf do.
- Otherwise through a chain of ``spare_clock_buffer`` (``BUFx2``) from a
  load of an ungated net, with a buffer at least every 40 um, so that the
  branch keeps the slew limit. The number of buffers is chosen for an
  arrival near the registers' mean, at about 40 ps a stage. No buffer is
  placed on a macro or a tile, since the legalizer would move it far away
  and stretch a stage. The nearest candidates are tried with the timer,
  each path across first and up first, and of those that keep the limit
  the one nearest the mean is taken.

Leaves that clock only clock gates arrive about 100 ps before the
registers, and take no spare. We measured that alternative too. It is the
cheapest (34.229 mW at the tile), but it put 11 of the tile's 21 spares 73
to 117 ps before the mean and lowered the tile view's least clock
insertion from 142 to 65 ps. A single small buffer at the leaf cannot
drive the longest branches: at 84 um a ``BUFx2`` gave 114 ps of slew and a
``BUFx6f`` 65 ps. Two buffers per distant spare measured 34.32 to
34.36 mW at the tile.

The chain buffers are ``clock_spare_NN_reg_K``. The cell list counts them
with cluster NN. The floorplan check holds each register to the tree of
``clk`` and to a whole chain of ``clk``, as before.

.. list-table::
   :header-rows: 1

   * - level
     - straight on a leaf
     - on a chain
     - chain buffers
     - arrival against the registers' mean
   * - ``dmac_tile``
     - 12
     - 9
     - 18
     - -34.2 to +12.7 ps (R40: -24.8 to -3.9 ps)
   * - ``dmac_top``
     - 25
     - 21
     - 96
     - -40.8 to +88.9 ps (R40: -31.5 to +39.2 ps)

At the top the leaves that clock design registers arrive well after the
mean of all its registers, so the 25 spares straight on them come 34 to
61 ps after it, as the registers of their leaves do. The latest spare
(``spare_12``, +88.9 ps) stands at the east end of the strip under the
notch, and its chain of nine buffers runs from the root net.

Grid points
^^^^^^^^^^^

The reach holds for every cell with a signal pin. Taps, fill and decaps
have none, and a fix never uses them, so they are left out of the check.
Cells in the top's channels are excepted as before.

The placement stage (``flow/scripts/spares.tcl``) computes, on a 1 um grid
over the die, the Manhattan distance to the nearest cell with a signal pin.
A row sample with no such cell within its reach is dropped. The grid then
leaves out each point whose diamond holds no remaining sample, as it did
for points with nothing left to reach. The grid's distance can be short of
the true one by 2 um, so a sample is kept wherever a cell might be in
reach.

Release 2.1's grid covered every row, because R29's route stage had put
buffers 27 to 34 um from a cluster in rows without logic. On R40's final
top, 32 cells stand more than 25 um from the points that logic alone would
keep, up to 140 um away. All of them are buffers on the spare registers'
own scan and scan-enable nets, which come with the clusters in those rows,
so they go away with those clusters.

.. list-table::
   :header-rows: 1

   * - level
     - row samples with logic in reach
     - clusters
     - kit cells, share of all standard cells
     - clock cells of the spares
     - worst reach on the final layout
   * - ``dmac_tile``
     - 29,847 of 29,847
     - 21 (R40: 21)
     - 273, 1.27% of 21,560 (R40: 1.28% of 21,384)
     - 18 (R40: 42)
     - 23.76 um, 25.54 um in the pin-edge band
   * - ``dmac_top``
     - 94,077 of 137,380
     - 46 (R40: 56)
     - 598, 2.46% of 24,292 (R40: 2.97% of 24,510)
     - 96 (R40: 112)
     - 23.35 um

The tile has logic in reach of every row, so its grid is unchanged. The
top cannot come near 1% at this reach. A cluster reaches at most a diamond
of about 1,190 um2, and the rows with logic in reach hold about
25,400 um2, so no grid does it with fewer than 22 clusters. The strips
between the tiles and the SRAM columns make it 46 in practice. Near 1%
(about 18 clusters) would need a reach of about 40 um.

Measured gains
^^^^^^^^^^^^^^

In R43 each change was built at 4 threads from R40's commit, from synthesis to
the final layout of both levels, and measured by the sign-off's power
check (``--only power``, typical corner, the whole workload run). The
rebuild of R40 is byte for byte equal to R40. The top's run counts no
tile, so its ``power_mw`` less ``macro_power_mw`` is its own logic.

.. list-table::
   :header-rows: 1

   * - layout
     - tile power_mw
     - tile logic
     - tile clock_power_mw
     - top power_mw without tiles
     - top own logic
     - top clock_power_mw
   * - R40
     - 34.509
     - 10.410
     - 2.838
     - 28.179
     - 9.163
     - 3.689
   * - R43, spare clocks
     - 34.249
     - 10.151
     - 2.593
     - 27.598
     - 8.583
     - 3.056
   * - R43, spare clocks and grid
     - 34.249
     - 10.151
     - 2.593
     - 27.417
     - 8.402
     - 2.918

By instance group the spare clock cells fall from 0.296 to 0.053 mW at the
tile and from 1.146 to 0.477 mW (clocks alone) and 0.344 mW (with the
grid) at the top. The top's spare registers fall from 0.076 to 0.061 mW.
The other groups move by up to 0.05 mW from run to run, as repair takes
other paths. The tile's two layouts are
equal, since the tile's grid is unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - tree stage, setup / hold
     - global route
     - final
   * - tile, R40
     - +26.6 / +8.9 ps
     - +23.0 / +11.1 ps
     - +31.3 / +8.6 ps
   * - tile, R43
     - +27.8 / +8.9 ps
     - +28.2 / +11.2 ps
     - +37.6 / +9.5 ps
   * - top, R40
     - +55.8 / +8.4 ps
     - +17.4 / +9.1 ps
     - +20.4 / +8.0 ps
   * - top, R43
     - +39.6 / +9.8 ps
     - +41.7 / +9.3 ps
     - +57.4 / +8.1 ps

On the final layouts at the slow corner, with the extracted parasitics,
every spare clock pin and chain buffer is within 60 ps (worst 41.6 ps at
the tile and 56.4 ps at the top, against 61.0 and 248.7 ps on R40). The
floorplan check passes on the placed and final layouts of both levels, and
``make spares-bad`` fails each of its four faults, a logic cell moved out
of every cluster's reach among them. The figures rest on the kit's
typical-only SRAM views and the stated SRAM power, so they are estimates.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM port acts only in a cycle with its enable, yet its clock pin,
about 25 fF, switched at every edge through the buffer in front of it.
The SRAM wrappers now hold a clock gate per port, enabled by that port's
own enable (``ren`` for ``rclk``, ``wen`` for ``wclk``, ``ce`` for the
weight SRAMs' ``clk``) and held open by ``scan_en`` in shift mode. The
macros' models take an edge only with the enable set, so every port and
every SRAM output behave as in release 2.2. The enables are those of
release 2.2's SRAM ports, from the bank's registered valids and the tile's
registered port valids, never from a port directly.

The tree stage hangs a gated SRAM pin by its gate: the gate's clock pin
leaves the clock net in place of the SRAM's, is aimed by the SRAM pin's
latency as before, and its tap's branch ends on the gate with no buffer
beside it, since the gate drives the SRAM pin itself. The gate adds a
stage, so the SRAM pins come 57 to 89 ps after their aim of 30 ps ahead of
the launching registers' mean (R46's tree stage), and more SRAM inputs take
hold buffers. On the tile after the tree (stage power, 8 threads) the gates
took the tile from 32.833 mW (R45's tile) to 32.580 mW: clock network 1.933
to 1.643 mW, combinational 3.283 to 3.366 mW. A first form that kept a
buffer beside each gate read 32.769 mW. The enable paths are the SRAM
inputs' own, which had 116 ps or more of setup slack, less the gate's
setup and its earlier clock pin.

Flat timing
~~~~~~~~~~~

The flat run (``make flat-timing``) times both levels' final netlists and
parasitics in one session a corner with the top's functional
constraints. Those cannot name the tile's weight SRAM view, since the
top's own sessions read the tile as an abstract, so the run gives every
cell of every macro view that it reads the macro derate of section
Targets, 0.90 early and 1.10 late on cell delays, ahead of the
constraints, and fails when an instance of a macro view's cell carries
less. On release 3.0's final layouts (R49) it reads setup +36.7 ps at SS
(inside a tile; across the tiles +160.0 ps, output stream +78.0 ps) and
hold +7.3 ps at FF (inside a tile; across the tiles +48.7 ps, output
stream +88.3 ps), with all 66 macros at the derate. Inside a tile that
is 4.9 ps less setup than the tile's own sign-off (+41.6 ps) and 0.4 ps
more hold (+6.9 ps). The derate takes about 11 ps from each path out of
a weight SRAM, none of which sets these figures.
