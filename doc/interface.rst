Interface
=========

``dmac_top`` takes activation frames and configuration packets on one
AXI4-Stream input in the ``isp_clk`` domain and sends readout results on a
second AXI4-Stream in the ``clk`` domain. Each ``dmac_tile`` takes the
broadcast updates and configuration from the top and returns its readout
rows. ``LANES`` is the number of output channels per tile (8 unless
stated).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 909 ps (833 ps in the 1.2 GHz grade)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``isp_clk``
     - 1
     - in
     -
     - stream clock, 1,818 ps, asynchronous to ``clk``
   * - ``isp_rst_n``
     - 1
     - in
     - async
     - stream reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - isp_clk
     - eight INT8 activations, or a configuration word
   * - ``s_axis_tvalid``
     - 1
     - in
     - isp_clk
     - AXI4-Stream valid
   * - ``s_axis_tuser``
     - 1
     - in
     - isp_clk
     - 1 on the first beat of a configuration packet
   * - ``s_axis_tlast``
     - 1
     - in
     - isp_clk
     - last beat of a frame or packet
   * - ``s_axis_tready``
     - 1
     - out
     - isp_clk
     - AXI4-Stream ready, driven by a flip-flop
   * - ``m_axis_tdata``
     - 64
     - out
     - clk
     - eight requantized outputs
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk
     - AXI4-Stream valid
   * - ``m_axis_tlast``
     - 1
     - out
     - clk
     - last beat of a readout
   * - ``m_axis_tready``
     - 1
     - in
     - clk
     - AXI4-Stream ready
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - reset bypass for scan capture, 0 in functional mode
   * - ``scan_in``
     - 12
     - in
     - clk, isp_clk
     - chain inputs
   * - ``scan_out``
     - 12
     - out
     - clk, isp_clk
     - chain outputs

Chains 0 to 7 belong to the tiles (chains 2t and 2t+1 run through
``u_tile<t>``), chains 8 to 10 to the top's ``clk`` domain and chain 11 to
the ``isp_clk`` domain. Both AXI4-Stream interfaces follow the usual rule:
a beat is transferred in a cycle where valid and ready are both high, and
the sender keeps valid and the payload until then.

Input stream
------------

Data frames
~~~~~~~~~~~

A data frame is a packet whose first beat has ``s_axis_tuser[0] = 0``. It
has up to 1,024 beats (longer ones: section Overlong data frames). Beat
``n`` of a frame (counting from 0) carries positions ``8*n[4:0]`` to
``8*n[4:0]+7`` of input channel ``n[9:5]``, one signed INT8 activation per
byte lane, lane ``k`` in bits ``8k+7:8k``.
``s_axis_tlast`` ends the frame and the next beat starts a new packet at
``n = 0``. The position of lane ``k`` is ``p = 8*n[4:0] + k`` (0 to
255) and its channel is ``c = n[9:5]`` (0 to 31).

Overlong data frames
~~~~~~~~~~~~~~~~~~~~

A data frame that goes on past beat ``n = 1,023`` is overlong. From
release 2.2 its beats from ``n = 1,024`` up to and including the beat that
carries ``s_axis_tlast`` are accepted and dropped, as the payload of an
unknown opcode is: they give no survivor and change no stored value ``L``,
no accumulator and no configuration, and they are read as fast as any
dropped beat. The beat after that ``tlast`` starts a new packet. Beats
0 to 1,023 of the frame act as those of any frame. A data frame of 1,024
beats or fewer, and every configuration packet whatever its length,
behave as in release 2.1.

Releases up to 2.1 instead wrap the index to ``n = 0`` without a packet
boundary: beat ``1,024 + m`` is taken as beat ``m mod 1,024`` of the same
frame, so beats from 1,024 on act as channel 0 (from beat 1,056 on as
channel 1 and up), overwrite those stored values and add their deltas to
every tile's accumulators.

The edge cases, from release 2.2:

- Exactly 1,024 beats, ``tlast`` on beat 1,023: an ordinary frame. Beat
  1,023 acts as channel 31, positions 248 to 255, and the next beat starts a
  new packet.
- ``tlast`` on beat 1,024: beat 1,023 acts as above and may give
  survivors; beat 1,024 is dropped whatever its lanes hold, and its
  ``tlast`` ends the frame.
- A longer frame: every beat from 1,024 to the one with ``tlast`` is
  dropped.
- A header straight after a dropped tail, that is on the beat after its
  ``tlast``, opens a configuration packet and acts as any header does,
  barrier included.
- A core reset inside a dropped tail: the reset acts as in section Resets
  (clear sequence, parser waiting for a packet start). The rest of the tail,
  which carries no start-of-packet bit, is dropped, and the next packet
  after its ``tlast`` acts normally.
- A stream reset inside a dropped tail ends the frame at the last beat
  that the parser took, as for any packet cut by a stream reset. No value
  changes, since the tail changed none. The source abandons the rest of
  the frame, and its first transfer after the reset starts a new packet.

Delta rule
~~~~~~~~~~

The delta store holds, for every (channel, position), the last value sent
``L[c][p]``, a signed INT8. For each activation ``a``:

- ``d = a - L[c][p]``, a 9-bit signed value (-255 to 255)
- the activation survives when ``|d| > T[c]``, with ``T[c]`` the unsigned
  8-bit threshold of channel ``c``
- a survivor sets ``L[c][p] = a`` and becomes one update
  ``(p, col, d)`` with weight column ``col = (c + B) mod 256``, where ``B``
  is the weight base. A non-survivor leaves ``L`` unchanged.

Arithmetic
~~~~~~~~~~

Each tile ``t`` owns output channels ``o = LANES*t + j`` for lanes
``j = 0 .. LANES-1``. Its weight memory holds 256 columns. Byte ``j`` of
column ``col`` of tile ``t`` is the signed INT8 weight ``W[t][col][j]``.
An update ``(p, col, d)`` adds ``d * W[t][col][j]`` (17-bit signed,
sign-extended) to the 24-bit accumulator ``A[t][j][p]`` with wrap-around
(modulo 2^24). Accumulators persist across frames. Additions commute, so
the order in which updates reach an accumulator is free and the result
is exact.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a packet whose first beat (the header) has
``s_axis_tuser[0] = 1``. Only the first beat's ``tuser`` is read, and later
beats of the packet are payload whatever their ``tuser``. The header's
bits 7:0 are the opcode.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - header fields
     - payload
     - effect
   * - 0x01
     - weight write
     - tile 9:8, start column 23:16, count-1 31:24
     - one beat per column
     - payload beat ``i`` (for ``i`` below the count) is written as column
       ``(start + i) mod 256`` of the tile, and then the clear sequence runs
   * - 0x02
     - threshold write
     - none
     - up to 4 beats
     - byte ``k`` of payload beat ``i`` becomes ``T[8i+k]``
   * - 0x03
     - weight base
     - base 15:8
     - none
     - ``B`` takes the new value, and then the clear sequence runs
   * - 0x04
     - readout
     - shift 12:8
     - none
     - all accumulators are sent on ``m_axis``
   * - 0x05
     - clear
     - none
     - none
     - the clear sequence runs

The weight base, clear and readout act at the header, and a weight write
and a threshold write act beat by beat. Header bits not named are ignored.
Any other opcode, and payload beats beyond those listed, are read and
dropped up to ``tlast``. A weight write with fewer payload beats than its
count writes the beats it has, and one cut by a stream reset still runs
the clear sequence (section Resets). Lanes ``j >= LANES`` of a weight word
are ignored.

Barrier
~~~~~~~

Every configuration packet is a barrier. Its header is acted on only
after every update from earlier beats has been written to the
accumulators, and no later beat is read until the packet is done. A
packet is done as follows:

- a threshold write at ``tlast``
- a weight write when the clear sequence after ``tlast`` has finished
- a weight base write and a clear when the clear sequence has finished
- a readout when its last bank row read is issued. The readout then still
  drains through the output FIFO while later packets proceed.

Clear sequence
~~~~~~~~~~~~~~

The clear sequence sets every ``L[c][p]`` and every accumulator to 0. It
takes 128 core cycles (the delta store has 128 words per SRAM). It runs
after a weight write, a weight base write, a clear packet, and after each
core reset. Thresholds, weight base and weights are not changed by it.

Output stream
-------------

A readout with shift ``s`` sends 1,024 beats. Beat ``4*p + t`` carries
position ``p`` of tile ``t``. With ``A = A[t][j][p]`` as a signed 24-bit
value, byte ``j`` (lane ``j``) is rounded half up:

- ``y = 0`` if ``A < 0``,
- ``y = min(A, 127)`` if ``s = 0``,
- ``y = min((A + 2^(s-1)) >> s, 127)`` if ``s >= 1``.

A lane whose bits below the cut are at least half a step therefore rounds
up, and 126.5 steps or more saturate to 127. Every shift from 24 to 31
gives 0. Release 1.0 truncates instead, with ``y = min(A >> s, 127)`` for
``A >= 0``. Nothing else of the readout differs between the releases.

Bytes ``j >= LANES`` are 0. ``m_axis_tlast`` is 1 on beat 1,023 only. A
second readout sends its beats after those of the first. Beats wait in an
output FIFO of 16 beats while ``m_axis_tready`` is low, and bank rows are
read only while the FIFO has room for them. While the FIFO is full the
readout stops issuing reads, so the barrier stays closed and
``s_axis_tready`` falls once the input FIFO is full.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same position from lists A and B in one cycle
     - the arbiter sends one and holds the other (round-robin); both
       products are added
   * - same position from one list in back-to-back cycles
     - the tile forwards the newest sum (three updates in flight); both
       products are added
   * - same delta-store word in frames shorter than the encoder pipeline
     - a write in flight is forwarded to the read (three writes in
       flight), so each beat compares against the value sent by the beat
       before it
   * - readout against updates
     - cannot meet, because the readout is a barrier
   * - weight write against weight reads
     - cannot meet, because the weight write is a barrier
   * - configuration against data in flight
     - the configuration waits until every earlier update is written

Throughput
----------

Up to two updates (2 x 8 x LANES multiply-accumulates) are issued per core
cycle, one from each list, when the two heads hit different banks (bank =
``p[1:0]``). The input stream delivers at most one beat per ``isp_clk``
cycle, that is four activations per core cycle, and the compactor pushes
at most two survivors per cycle. A beat with ``k`` survivors therefore
takes ``max(2, ceil(k/2))`` core cycles at best, and a rate of 1.5 updates
per cycle needs at least three survivors per beat on average. Survivors are
pushed in lane order, alternately to lists A and B, and the alternation
runs on across beats. A beat with all eight lanes surviving is therefore
conflict-free.

Pipeline
--------

Edge numbers count rising edges of ``clk`` from the edge at which the
list SRAM samples the read address of an update (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 0
     - top
     - list SRAM samples the read address
   * - 1
     - top
     - head buffer captures the entry (three entries per list)
   * - 2
     - top
     - arbiter result captured in broadcast stage 1
   * - 3
     - top
     - broadcast stage 2 (repeaters beside the tiles)
   * - 4
     - tile
     - tile input registers
   * - 5
     - tile
     - weight SRAMs sample the column, per-bank select registered
   * - 6
     - tile
     - weight word captured, bank SRAM samples the row
   * - 7
     - tile
     - products and bank row captured
   * - 8
     - tile
     - forwarded sum captured
   * - 9
     - tile
     - bank SRAM writes the sum

List read to accumulator write takes 9 cycles. An update in the tile
compares its row with the three updates of its bank still between read
and write (edges 7, 8 and 9 of earlier updates), one stage before the add,
and takes the newest matching sum.

Tile ports
----------

Every functional input is captured by a flip-flop at the tile's edge and
every output leaves from a flip-flop.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``clk``
     - 1
     - core clock
   * - ``rst_n``
     - 1
     - synchronized core reset from the top, active low
   * - ``tile_id``
     - 2
     - tied at the top to the instance number
   * - ``bc_a_valid``, ``bc_b_valid``
     - 1
     - update from list A or B
   * - ``bc_a_pos``, ``bc_b_pos``
     - 8
     - position ``p``
   * - ``bc_a_col``, ``bc_b_col``
     - 8
     - weight column
   * - ``bc_a_delta``, ``bc_b_delta``
     - 9
     - signed delta
   * - ``cfg_wr_valid``
     - 1
     - weight write
   * - ``cfg_wr_tile``
     - 2
     - tile addressed by the weight write
   * - ``cfg_wr_col``
     - 8
     - weight column written
   * - ``cfg_wr_data``
     - 64
     - weight word
   * - ``cfg_clear_valid``
     - 1
     - clear one row of all four banks
   * - ``cfg_clear_row``
     - 6
     - row cleared
   * - ``cfg_ro_valid``
     - 1
     - readout request
   * - ``cfg_ro_pos``
     - 8
     - position read
   * - ``cfg_ro_shift``
     - 5
     - requantization shift
   * - ``ro_valid``
     - 1
     - readout result
   * - ``ro_data``
     - 64
     - requantized bytes of the position, lane ``j`` in bits ``8j+7:8j``
   * - ``scan_en``
     - 1
     - as at the top
   * - ``test_mode``
     - 1
     - selects the ``rst_n`` port in place of its edge register
   * - ``scan_in``, ``scan_out``
     - 2
     - the tile's two chains

The top never sends two updates to one bank in one cycle. At most one of
``cfg_wr_valid``, ``cfg_clear_valid`` and ``cfg_ro_valid`` is high in a
cycle, and none together with an update. A weight write, a clear row or a
readout request reaches the tile only after every earlier update has been
written, that is at least five cycles after the input register captured
the last update. An update may follow any of them in the next cycle.
``scan_en`` and ``test_mode`` are static test controls and are not
captured at the edge. ``ro_data`` is defined only while
``ro_valid`` is high.
A weight write is written into both weight copies one edge after the
input register captures it. A clear row is written one edge after
capture. A readout request captured at edge ``k`` gives ``ro_valid`` and
``ro_data`` after edge ``k+4`` for one cycle.

Updates and requests are taken from the edge after the one at which the
edge register captures ``rst_n`` high (with ``test_mode = 1``, from the
first edge at which ``rst_n`` is high); one at or before that edge is
lost, and the top sends none there. A tile's reset may complete or drop
the updates, weight writes, clear rows and readout requests in flight.
``ro_valid`` is low from the edge after the one at which the edge register
captures ``rst_n`` low until a readout request taken after the reset gives
its result.

Memories
--------

Bank ``b`` of a tile holds positions with ``p[1:0] = b`` at row
``p[7:2]``. A bank row is three 64x64 SRAMs side by side, 192 bits, with
lane ``j`` in bits ``24j+23:24j``. The delta store is eight 128x64 SRAMs:
beat ``n`` uses SRAM ``n[2:0]`` at word ``n[9:3]``. Each list is a FIFO of
64 entries in one 64x64 SRAM.

Both SRAM kinds sample address and data at the rising clock edge. A
two-port SRAM read of a word written at the same edge returns the old
word. Read data is valid 218 ps after the edge and is captured at the
next edge.

Resets
------

``rst_n`` and ``isp_rst_n`` are asynchronous at the pins and are
synchronized by two flip-flops in each clock domain that uses them. Each
pin must be held low for at least 8 ns, which covers four ``isp_clk``
cycles and eight ``clk`` cycles (7.27 ns each) in functional operation. At power-up both must be asserted together,
because only the stream-reset handshake sets the input FIFO's pointers.

.. list-table::
   :header-rows: 1

   * - state
     - ``rst_n`` alone
     - ``isp_rst_n`` alone
   * - input FIFO contents
     - kept, and processed after the clear from the next packet start
     - discarded by handshake
   * - packet in progress, beat index
     - dropped, and the parser waits for the next packet start
     - ended at the last beat taken, as given below. The next beat
       starts a packet at ``n = 0``.
   * - thresholds, weight base
     - set to 0
     - kept
   * - delta store, accumulators
     - cleared by the clear sequence
     - kept
   * - weights
     - kept in SRAM but not promised, so they must be rewritten
     - kept
   * - lists, pipelines, updates in flight
     - emptied
     - kept and completed
   * - readout in progress
     - cut off. ``m_axis_tvalid`` falls and no ``tlast`` is sent.
     - kept and completed
   * - ``s_axis_tready``
     - low
     - low

``s_axis_tready`` falls at the latest at the fourth rising edge of
``isp_clk`` after either reset pin falls, and ``m_axis_tvalid`` at the
latest at the fourth rising edge of ``clk`` after ``rst_n`` falls: a
transfer can still take place at that edge, and none after it.
``s_axis_tready`` then stays low until both pins are high again, both
synchronizers have released, the stream-reset handshake has finished and
the clear sequence after a core reset has finished.

After a core reset the parser resumes at the first packet start after the
point that it had reached: whole packets still waiting in the input FIFO
are processed after the clear, and only the rest of the packet that it was
reading is dropped. The stream side marks each packet start in the FIFO
with a start-of-packet bit, on the first beat after ``tlast`` and on the
first beat after a stream reset.

A stream reset empties the input FIFO by a four-phase handshake. The
stream side stops accepting beats and raises a request. The core stops
reading and acknowledges. The stream side then resets its write pointer
and, one cycle later, drops the request. The core resets its read
pointer, resets the parser to wait for a packet start, and drops the
acknowledge. The stream side accepts beats again once the acknowledge has
fallen.

Packets cut by a stream reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet cut by a stream reset ends at the last beat that the parser took
before the handshake emptied the FIFO, as if that beat had carried
``tlast``. The beats still in the FIFO are discarded. What the packet did up
to that beat stands:

- thresholds and weight columns already written keep their new values, and
  the other columns of a weight write keep their old ones
- a weight base, clear or readout acted on at its header is done
- a weight write runs the clear sequence, even when the parser took only
  its header, so the next frame is sent in full against the weights as
  they now stand
- a header that the parser had not yet taken is discarded with the FIFO
  and has no effect.

``isp_rst_n`` is the reset of ``s_axis``: the source holds
``s_axis_tvalid`` low while it is low, as AXI4-Stream requires of a master
during reset. The source must abandon a packet that a stream reset cuts.
Its first transfer after the reset must be the first beat of a new
packet, that is beat 0 of a data frame or a header with
``s_axis_tuser[0] = 1``, and the stream side marks that beat with the
start-of-packet bit. A cut weight write must be sent again in full if all
of its columns are wanted.

A source that sends the rest of the cut packet instead has that rest read
as a packet of its own, because the block cannot tell it from a new one.
Its first beat opens a data frame at ``n = 0`` if its ``s_axis_tuser[0]``
is 0, or else a configuration packet whose opcode is its bits 7:0, and
the beats up to its ``tlast`` act as beats of that packet. A weight word can
then be taken as activations, as a weight base, as a readout or as a new
weight write. The cut packet still ends as above, and every packet after
the rest's ``tlast`` is read correctly.

``test_mode = 1`` selects the reset pins in place of the synchronizer
outputs, so that scan capture controls every reset. It is 0 in functional
operation.
