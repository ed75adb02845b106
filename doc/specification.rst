Walpole-ARQ specification
=========================

Walpole-ARQ is the selective-repeat ARQ engine for one 200 Gb/s free-space
optical link. On transmit it cuts host frames into 128-byte blocks, keeps every
sent block until the far end acknowledges it, and reissues the blocks that the
far end reports missing. On receive it checks each block, puts blocks back in
sequence order and hands whole frames to the host. The block is hardened flat
in ASAP7 at 1.06 GHz (943 ps). The targets come from the Walpole-ARQ
requirements; the ports and registers seen by a user are given in the
interface specification, and this document describes how the block meets them.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - window depth ``WINDOW_BLOCKS``
     - 512 (parameter, 384 to 576 in steps of 64)
   * - block
     - 128 bytes, four 256-bit beats, one block slot is four ``clk`` cycles
   * - payload per block
     - 120 bytes (block bytes 4 to 123)
   * - data banks per direction
     - ``WINDOW_BLOCKS/64`` of ``fakeram7_256x256`` (8 at 512)
   * - descriptor macros per direction
     - ``ceil(WINDOW_BLOCKS/256)`` of ``fakeram7_256x32`` (2 at 512)
   * - sequence numbers
     - 16 bits, compared modulo 2^16
   * - clocks
     - ``clk`` 943 ps, ``pclk`` 10 ns and asynchronous to ``clk``

Sequence number ``a`` is below ``b`` when ``(b - a) mod 2^16`` lies from 1 to
2^15 - 1.

One block slot of four cycles carries 128 bytes, so the line rate is
128 * 8 / (4 * 0.943 ns) = 271 Gb/s raw and 120 * 8 / 3.772 ns = 254 Gb/s of
payload. The design is drawn for a link round trip of about 265 slots, which is
265 * 4 = 1060 cycles. A lost block is reported about one round trip after it
was sent, and its reissue is acknowledged about one round trip later. The
window of 512 blocks is drawn to cover a round trip of new data and a round
trip of reissues behind it, so that the sender keeps sending new data while it
recovers a loss. The acknowledge that passes a reissued block travels only at
the next acknowledge interval, though, so at the default interval a single
loss stops new data for about 100 slots (design review, R29).

The settings in 16-cycle units are sized against that round trip. Two
hold-off maps alternate, so a block's hold-off lasts from half the setting to
the whole of it. The default of 144 units (2304 cycles) therefore holds a
reissued block off for at least 1152 cycles, one round trip with 9% of margin.
A control block committed at the far end up to 2(N + 5) + 4 cycles after the
reissue arrived can still report it missing, because its snapshot is that old,
so 1060 + 30 cycles must pass before such a report can no longer arrive, and
the margin left is about 60 cycles. No stale report then causes a second
reissue. The default timeout of 256
units is 4096 cycles, nearly four round trips, which keeps the timer clear of
every block whose NACK and reissue are still on their way.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - line rate, raw
     - 128 bytes per 4 * 943 ps
     - 271 Gb/s
   * - payload rate
     - 120 bytes per 4 * 943 ps
     - 254 Gb/s
   * - round trip
     - about 265 slots of 4 cycles
     - 1060 cycles
   * - window
     - a round trip of new data and a round trip of reissues
     - 512 blocks
   * - hold-off default
     - 144 * 16
     - 2304 cycles (1152 at the least)
   * - timeout default
     - 256 * 16
     - 4096 cycles
   * - NACK to reissue
     - built pipeline (see Pipelines), limit 14
     - 12 cycles
   * - ``line_tx_ready`` to load enable
     - 943 - 28 - 470 ps
     - 445 ps
   * - ``host_rx_tready`` to load enable
     - 943 - 28 - 380 ps
     - 535 ps
   * - minimum reset length
     - 4 ``pclk`` cycles
     - 40 ns

The two ready inputs of the output streams drive the load enables of their
output registers directly (see Port registering). Their paths have the clock
period less the setup uncertainty of 28 ps and the port's input delay, which is
470 ps on the line side and 380 ps on the host side.

Each reset must stay asserted for 4 ``pclk`` cycles. A reset in one domain
reaches the other domain through a two-stage synchronizer, which takes up to
two ``pclk`` cycles on the APB side. The side that sees it then abandons a
half-done settings or snapshot handshake and returns to idle, and the four
cycles cover both steps. The APB side itself needs only one ``pclk`` edge inside the
reset, and bench runs that swept the reset length passed down to 6 ns, so
40 ns has ample margin.

Planned size
~~~~~~~~~~~~

At 512 blocks the block has the 20 macros and about 125,000 standard cells
after synthesis, about 130,000 after placement and about 144,000 after routing.
On the frozen RTL (commit 2486fa5) run route-02 placed 130,252 cells. Run
route-04 (flow 9d160fc) routed 164,209. The closing run of the base
(rebuild-04, signed off at commit cbe7aa6) routed 144,147, once the scan
chains were reordered by clock leaf after the tree. The RTL of commit 65ecc2e
synthesizes to 123,276 cells (rebuild-06). The Walpole-ARQ requirements estimated
about 50,000 placed cells. That target is missed, and the design is neither
padded nor cut to meet it. The depth of 512 gives the eight-bank buffers and
the 20 macros, and 384, the smallest allowed depth, would remove about 17,000
cells by proportion from the units whose size follows the depth, which still
leaves more than 100,000.

The frozen RTL synthesizes to 124,672 cells in the count of Yosys, which
includes the 20 macros. The counts below are from the synthesis of run
route-01, which runs route-02 to route-04 kept unchanged, beside those of the
first synthesis (run synth-01).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - first synthesis (cells)
   * - ``arq_window_tracker``
     - 52,336
     - 5,651
     - 44,935
   * - ``arq_tx_segmenter``
     - 12,757
     - 2,101
     - 12,253
   * - ``arq_rx_checker``
     - 9,118
     - 1,082
     - 7,990
   * - ``arq_ctrl_builder``
     - 8,782
     - 2,025
     - 8,689
   * - ``arq_rx_deliver``
     - 8,714
     - 1,542
     - 13,234
   * - ``arq_slot_arbiter``
     - 7,950
     - 2,711
     - 8,649
   * - ``arq_tx_buffer`` (10 macros included)
     - 6,692
     - 1,227
     - 5,584
   * - ``arq_rx_buffer`` (10 macros included)
     - 6,548
     - 872
     - 6,516
   * - ``arq_rx_tracker``
     - 5,546
     - 757
     - 5,468
   * - ``arq_apb_regs``
     - 3,529
     - 627
     - 3,529
   * - ``arq_counters``
     - 2,659
     - 429
     - 2,659
   * - ``walpole_arq`` top level
     - 41
     - 9
     -
   * - total
     - 124,672
     - 19,033
     - 119,546

The window tracker alone had 44,935 cells in the first synthesis, 2.5 times its
planned 18,000. It is one of the three units whose size follows the depth, with
the receive tracker and the control builder, and the three hold 66,664 cells at
freeze, about 130 per block of window. The second cause is the scan flop. The
floorplan stage replaces each flop outside the reset synchronizers by an
SDFHx1, and the rising-edge scan flops of ASAP7 (SDFHx1 to SDFHx4) have an
inverted output only. Synthesis therefore maps the flops to DFFHQNx1, which has
the same inverted output, and an inverter follows a flop wherever the logic
needs the true value. The unit boundaries keep ABC from absorbing many of these
inverters, and the frozen netlist has 15,719 inverters for its 19,033 flops.

In route-04 the back end added about 40,000 cells, almost all of them
buffers and the clock tree. Route-04 keeps the placement and clock tree of route-02, in which
placement added 5,618 buffers and the repair after the clock tree added 21,554
hold buffers. Of those, 15,400 came from the repair with the test controls
free, which sees the shift paths of the scan chains, and 6,154 from the
functional repair that follows it. The clock tree, with its cloned gates and
358 delay buffers, makes up most of the other 4,800 cells of that step. The
four ECO rounds on the routed block then add about 7,500 cells, a few hundred
hold buffers among them. Rebuild-04 reorders each chain by clock leaf after
the tree and repairs hold after that. Its final database holds 9,557 hold
buffers, against about 21,500 in route-04, and 144,147 cells in all.

Block format
------------

A block is four beats. Byte ``i`` of a beat is bits ``8i+7:8i``, and byte ``k``
of a block is byte ``k mod 32`` of beat ``k div 32``. Beat 0 bits 31:0 hold the
header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - type: 0 data, 1 control
   * - 1
     - restart flag (control blocks only, 0 in data blocks)
   * - 2
     - start of frame (data)
   * - 3
     - end of frame (data)
   * - 10:4
     - valid payload bytes, 1 to 120 (data), 0 (control)
   * - 15:11
     - zero
   * - 31:16
     - sequence number (data), zero (control)

A data block carries payload in block bytes 4 to 123. Payload bytes past the
valid count are zero. Bytes 124 to 127 (beat 3 bits 255:224) hold the CRC-32
of IEEE 802.3 over block bytes 0 to 123: reflected, initial value all ones,
final inversion, with the CRC's low byte in block byte 124. A block whose
``last`` is not on its fourth beat is dropped.

Every frame starts a new block, so a block never holds two frames. Frame byte
``f`` is in block ``b = f div 120`` of the frame, at block byte
``4 + (f mod 120)``, which is beat byte ``(f mod 32 + 4 + 8b) mod 32``. Both
realigners are therefore a fixed 32-bit offset followed by a rotation by
0, 8, 16 or 24 bytes.

A control block carries the local receive state and the local transmit base:

.. list-table::
   :header-rows: 1

   * - beat 0 bits
     - field
   * - 47:32
     - ``ack``: the next sequence number that the receiver expects, as last
       published
   * - 63:48
     - ``limit``: delivery pointer plus ``WINDOW_BLOCKS``; the far end may send
       sequence numbers below it
   * - 79:64
     - ``count``: highest received minus ``ack`` plus 1, or 0 when nothing
       beyond ``ack`` has arrived
   * - 95:80
     - ``tx_base``: the oldest sequence number that the sender still holds
   * - 103:96
     - ``epoch``: the sender's restart epoch
   * - 111:104
     - ``echo``: the last epoch that the sender received from the far end
   * - 127:112
     - zero

The receive bitmap follows: bit ``i`` (for ``i`` below ``WINDOW_BLOCKS``) is
block bit ``128 + i``, so it fills beat 0 bits 255:128 and beats 1 and 2.
Bit ``i`` reports sequence number ``ack + i``: set when received, clear when
missing. The published ``ack`` lags the received bitmap by a few cycles (see
Pipelines), so bits from bit 0 on can be set, and a set bit is an acknowledge.
Every bit at or above ``count`` is zero. All other bits up to byte 123
are zero. Every field sits in beats 0 to 2, so a receiver decodes and aligns
it while beat 3 and the CRC verdict arrive.

Descriptor words
~~~~~~~~~~~~~~~~

Each buffer slot has a 32-bit descriptor. In the retransmit buffer the
segmenter writes it when the block is built, and the slot arbiter rewrites it
at every send of the block:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 0
     - start of frame
     - segmenter
   * - 1
     - end of frame
     - segmenter
   * - 8:2
     - valid payload bytes
     - segmenter
   * - 9
     - reissued (the block has been sent more than once)
     - slot arbiter
   * - 15:10
     - zero
     -
   * - 31:16
     - time of the last send, in units of 16 cycles
     - slot arbiter

The time is a free-running 16-bit count of 16-cycle units kept by the window
tracker. In the reassembly buffer the descriptor of a slot is the header word
of the received block (beat 0 bits 31:0).

Protocol
--------

Transmit window
~~~~~~~~~~~~~~~

The transmitter holds three sequence numbers. ``base`` is the oldest block not
yet acknowledged, ``send`` is the oldest block never sent, and ``write`` is the
next block that the segmenter will build. Blocks from ``base`` up to ``write``
are in the retransmit buffer. A block counts as written once its descriptor is
in the macro. The buffer writes a descriptor only after the block's beat 3 has
left its write queue, so every beat is in its bank before ``write`` steps past
the block, and a block below ``write`` can be read from the next cycle. Blocks
that are numbered but not yet written sit in the segmenter's pipeline or the
buffer's queues. The segmenter's window check counts them and numbers a new
block only while fewer than ``WINDOW`` blocks are numbered from ``base`` on.
Lowering ``WINDOW`` therefore holds back only blocks not yet numbered. Blocks
numbered under the larger setting stay in the buffer and are sent, and
``write - base`` can exceed the new setting until ``base`` passes them. A new
block is sent only when ``send`` is below the far end's credit ``limit``.

A block's slot in either buffer is ``(base_slot + (seq - base_seq)) mod
WINDOW_BLOCKS``, never ``seq mod WINDOW_BLOCKS``, so the depth need not be a
power of two. Slots are handed out in order from 0 after reset, so the writer
and the in-order readers simply step their slot. Slot ``s`` lies in bank
``s mod B`` at rows ``4*(s div B)`` to ``4*(s div B)+3``, where ``B`` is the
bank count. Its descriptor is row ``s mod 256`` of descriptor macro
``s div 256``.

Frames into blocks
~~~~~~~~~~~~~~~~~~

The segmenter takes the bytes of a host beat up to its first clear ``tkeep``
bit, and any beat that is not full ends the frame as if ``tlast`` were set. A
frame with no bytes at all makes no block and raises no event. Every 480 bytes
a block of a frame ends exactly on a host beat boundary. When the host beat at
that boundary has no ``tlast``, the block waits for the next host beat, because
only that beat tells whether the frame has ended. When the next beat is an
empty closing beat (``tlast`` with no bytes), the frame ends on the waiting
block.

After a core reset alone the segmenter drops ``host_tx`` beats up to and
including the next end of frame, but only when the reset cut a frame. It keeps
track of whether the host is inside a frame in flops that are reset only when
both resets are asserted together. After both resets it cannot know, and it
drops beats up to and including the first end of frame.

Control block processing
~~~~~~~~~~~~~~~~~~~~~~~~

A control block is acted on only when its CRC passes. Its ``ack``,
``limit``, ``count`` and bitmap are applied only when its restart flag is
clear and the local restart flag is clear (or is being cleared by this very
block, see below). Then:

* An ``ack`` outside the range from ``base`` to ``send`` is ignored, together
  with the rest of the block's acknowledge fields, the ``limit`` included.
  Otherwise ``base`` moves to ``ack`` and the slots below it are freed.
* For each bit ``i`` below ``count``: a set bit marks ``ack + i`` acknowledged
  (a selective acknowledge); a clear bit is a selective NACK and marks
  ``ack + i`` pending, unless it was never sent, is acknowledged, or is within
  its reissue hold-off.
* ``limit`` replaces the credit limit.

When a NACK for a block lands in the cycle that the slot arbiter takes the
block, or in the next cycle, when the registered take clears the pending bit,
the take wins and the NACK is dropped. For a reissue the take starts
the block's hold-off, which would mask that NACK a cycle later in any case.

Slot decisions
~~~~~~~~~~~~~~

The slot arbiter makes at most one decision every four cycles, one for each
read sequence of four beats. It picks, in this order:

1. a control block, when one is due;
2. the oldest pending block (the first pending slot from ``base``);
3. the oldest unsent block, when ``send`` is below ``write`` and below the
   credit limit, and the local restart flag is clear;
4. nothing.

A control block is due when the receiver has found a new gap (a NACK), when
the acknowledge interval (an APB setting, in slots) has passed since the last
control block, and at fade end. After a core reset the first control block is
due at once, and so is the first one without the flag after the local restart
flag clears. The acknowledge interval holds whatever the receive state, so an
idle link carries one control block per acknowledge interval in each
direction. This makes good any control block lost on the line, whether it
carried a NACK, a new credit limit, the echo of a far-end restart or the
first acknowledge after a restart, because the next one carries the current
state.

A NACK request stays set until a control block whose snapshot was taken after
the gap was found has been committed to the line, whatever has changed since
that snapshot. Any held block snapshotted while the request was set reports a
gap and goes at once. The first block without the restart flag is likewise
one whose snapshot was taken after the flag cleared and after the receive
units took their resync. A good control block with the restart flag from the
far end makes a control block due at once too, with our echo of its epoch, so
that a far end in restart hears us again after a lost echo.

The control builder runs its builds back to back and keeps the last finished
block as the held block. A held block is offered to the arbiter once, and a
sent block is not offered again. While the held block is being sent
(``ctl_hold``, from the cycle after its commit to the line until its last beat
is read), a build that finishes is dropped and a new one starts. A committed
control block therefore carries a snapshot taken N + 5 to 2(N + 5) cycles
before its commit (13 to 26 at 512 blocks, N being ``WINDOW_BLOCKS/64``),
except that a change of the restart fields restarts the build under way,
which can leave the held block up to one build older. A control block that is due goes
first at the next decision. When control becomes due in the decision cycle
itself, the data block already chosen takes that slot and the control block
takes the next one. This keeps the line at one block every 4.0 cycles under
full load. The arbiter registers its acknowledge interval and due conditions,
so a control block can be claimed one cycle after it becomes due.

The window tracker scans for the oldest pending block in every cycle, so a
decision never waits for a scan phase. The take of a decision in cycle ``D`` is
registered into the tracker. The scan that starts in ``D+1`` masks the taken
slot, its later stages run in ``D+2`` and ``D+3``, and its offer is ready for
the next decision in ``D+4``, so the loop closes within one slot. A picked
block is checked again in the last scan stage (still pending and not
acknowledged), because acknowledges can land while the scan runs. An
acknowledge that commits in the cycle of that stage counts against the
candidate as well. One that commits in the decision cycle itself comes too late
for the recheck, and the block is sent once more, which the far end drops. When
the line is idle a slot starts in the cycle that a decision is ready.

Reissues go oldest first. When several blocks are reported missing at once,
each reissue starts on ``line_tx`` within 14 cycles of the NACK, plus 4 cycles
for every block sent on the line ahead of it. With no loss on the line no block
is reissued.

Hold-off and timer
~~~~~~~~~~~~~~~~~~

A pending block that is reissued starts a hold-off (an APB setting, in units
of 16 cycles) during which NACKs for it are ignored, because every control
block sent before the reissue arrives still reports it missing. The hold-off
bit of a slot is set when the arbiter takes the block. It is cleared when the
slot is freed, when the slot is sent for the first time (so only reissues are
held off), at fade end and at a far-end restart. Two hold-off maps alternate.
Every ``HOLDOFF/2`` units, rounded down, the map that is not current is
cleared and becomes the current one, which receives the new takes. The flip is
found one cycle ahead of its tick. The hold-off of one block therefore lasts
between one half and one whole setting, and for an odd setting from
``(HOLDOFF-1)/2`` to ``HOLDOFF-1`` units. A reissue that is itself lost is
reported again after its hold-off, and the timer is the last resort.

Every 16 cycles the timer reads the descriptor of the block at ``base``, as
long as ``send`` is beyond ``base``, so it never acts on an empty window. It
marks that block pending when its age, the current time less its time of last
send in 16-cycle units, exceeds the ``TIMEOUT`` setting. It does not run during
a fade or while the local restart flag is set. A descriptor read that overlaps
a send of the same slot can return the time from before that send, so the
result is dropped when the slot was taken in the last 12 to 16 cycles. The
mark is made one cycle after the timer's decision, and it is dropped when a
control block moved ``base`` at the end of the decision cycle. A block that is
already pending or acknowledged is left alone, and only a block that the timer
marks pending counts as a timer expiry. On an otherwise idle line the timer
reissues a block no earlier than ``16 * TIMEOUT`` cycles and no later than
``16 * TIMEOUT + 48`` cycles after its last send.

Fade
~~~~

The arbiter registers ``fade_active``, and while the registered fade is high it
commits nothing, control blocks included. A block committed before the
registered fade rose still goes out whole. It starts on ``line_tx`` up to 7
cycles after ``fade_active`` rises, plus one cycle for each cycle in which
``line_tx_ready`` is low. On an idle line it starts after 6 cycles, and on a
loaded line it waits one more cycle behind the block ahead of it. A decision is
final once it is made, and a fade that starts later does not cancel it. At fade
end every sent and unacknowledged block is marked pending, the blocks sent at
the start of the fade included, every hold-off bit is cleared, and a control
block goes first.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the ARQ state and the buffers. The sequence numbers start
again at 0, and the frames held in the retransmit buffer are lost. To bring the
far end along, every engine has an 8-bit restart epoch that steps at every
release of the core reset (skipping 0) and is cleared only when both resets are
asserted together. After a core reset:

* The engine sets the restart flag and its epoch in every control block, and
  sends no data block, until it receives a good control block whose ``echo``
  equals its epoch. That block clears the flag and is applied in full.
* While the flag is set, only the restart, ``epoch``, ``echo`` and ``tx_base``
  fields of received control blocks are used.
* The receiver drops data blocks until the block that clears the flag. The
  window tracker then resynchronizes the receive units, which take that block's
  ``tx_base`` as its expected sequence number. An earlier block from the far
  end can carry a ``tx_base`` for blocks that the acknowledges we sent before
  our reset have freed since, and taking it would deliver a frame twice. Only
  the block that echoes the new epoch is trusted for this reason.
* When the flag clears, the control builder starts a new build once the
  receive units hold their resync, and that block, the first without the
  flag, is due as soon as it is finished.
  The blocks that clear the restart flags of the two ends carry the flag
  themselves, so neither end applies their acknowledge fields or credit limit.
  The first control block without the flag gives the far end our acknowledge
  and credit without waiting an acknowledge interval.

Each engine records the ``epoch`` of every good control block that it receives
and sends it back as ``echo``. A core reset clears the recorded epoch, so our
control blocks with the restart flag echo 0 until the first good control block
from the far end arrives. A good control block whose restart flag is set
and whose ``epoch`` differs from the recorded one is a new restart of the far
end. The receiver then takes the block's ``tx_base`` as its expected sequence
number, drops what it holds, and ends a frame already begun on ``host_rx``
with an aborted last beat. The transmitter clears every acknowledged and
hold-off bit and marks every sent block that it still holds pending, because
the far end has lost the blocks that it had acknowledged selectively.

On a resync the receiver keeps its delivery slot and moves only the sequence
numbers. Each receive unit's resync pulse comes in the cycle after the
registered verdict of the control block. A data block whose header is decoded in the resync cycle, or
which starts in the cycle right after the resyncing control block, was mapped
with the old slot base, so it is rejected. After taking a new expected
sequence number the receiver frees blocks without delivering them until one
with the start-of-frame flag arrives, so it never starts in the middle of a
frame.

A frame that the receiver delivered just before its own core reset, and whose
acknowledge never reached the sender, is delivered again after the reset. No
rule can avoid this, because the receiver keeps no record across the reset.

A stale control block from before the reset cannot clear the restart flag,
because its ``echo`` holds an earlier epoch. The epoch starts again when both
resets are asserted together, so after such a full reset a stale block can
carry an equal echo. This is listed as an open weakness in the design review.

Receive path
~~~~~~~~~~~~

The checker accepts one beat a cycle and keeps ``line_rx_ready`` high except in
reset. It writes data beats into the reassembly buffer as they arrive, but only
when the sequence number lies from the delivery pointer up to (not including)
the delivery pointer plus ``WINDOW_BLOCKS`` and its slot is not yet received,
so a block with a damaged header can never overwrite a good block. The received
bit is set only when the CRC passes. The deliver unit reads the next expected
slot once its received bit is set, strips the header, realigns the payload and
sends it on the host receive stream. It frees the slot after its last beat is
read, which moves the delivery pointer and the credit limit.

The checker registers the header's slot as a 32-bit low one-hot and a group
one-hot in every cycle, so that the received-bitmap lookup for acceptance is
an AND-OR rather than a 512-input mux.

A data block with a good CRC is still rejected when its byte count is 0 or
above 120, when it lies outside the window, when its slot is already received,
and before the good control block that clears the local restart flag. Beats
after the fourth of an overlong block are not passed on to the window tracker,
and a block with a CRC error or a misplaced ``last`` is counted once.

``count`` is the highest received sequence number plus 1, minus ``ack``. It is
0 after a resync. It is also 0 when the whole window is received, because
``ack`` then stands at the delivery pointer plus ``WINDOW_BLOCKS``.
``rx_gap`` is high in the cycle after a good data block lands beyond the
highest received one. The published ``count`` that reports the gap follows a
cycle later, so the control builder counts a gap as covered only by a snapshot
taken after the ``rx_gap`` cycle.

Pipelines
---------

Every unit is pipelined for 943 ps. The latencies below are the ones that
other units and the testbench depend on, counted in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - last host beat of a block to the step of ``tx_write_seq``
     - about 8
   * - retransmit buffer read, request to data (``txr_*``)
     - 3
   * - timer descriptor read, acceptance to data (``txtr_*``)
     - 2
   * - last NACK beat at ``line_rx`` to first reissued beat at ``line_tx``
     - 12
   * - control block build, ``N = WINDOW_BLOCKS/64``
     - N + 5 (13 at 512)
   * - core reset release to the first control block ready
     - N + 7 (15 at 512)
   * - beat in the ``line_rx`` input register to its reassembly buffer write
     - 2
   * - reassembly buffer read, acceptance to data
     - 2
   * - last beat of a good block to the published ``ack``
     - 6 to 9
   * - accepted data block to ``rx_gap``
     - 1
   * - event pulse to its counter
     - 2

Transmit data path
~~~~~~~~~~~~~~~~~~

The segmenter takes host beats into a two-entry skid whose ready comes from a
flop. A gearbox masks the head beat by ``tkeep`` and forms each block beat from
it and the bytes left over from the previous host beat, with a four-way
rotation at 64-bit grain. The next stage forms the header and eight partial CRC
sums over 32 bits each. The stage after it folds them into the CRC state and
gives the final CRC with beat 3. The write register sends the beats to the
buffer in the order 1, 2, 0, 3, so that the header and the CRC are known by the
time beats 0 and 3 are written.

The write path has no ready. The segmenter sends each beat for exactly one
cycle and spends a write credit on it. It starts with ``WRITE_CREDITS`` = 3
credits and can spend a returned credit in the cycle after it arrives, so three
credits keep one beat a cycle going. The descriptor goes out as a one-cycle
pulse together with beat 3 and spends one of two descriptor credits. The buffer
pulses ``txdw_done`` when it writes the descriptor into its macro. The
segmenter registers that pulse and steps ``tx_write_seq`` on the registered
copy, so the step comes one cycle after the macro write.

In the buffer, beats enter a three-beat queue in order. The head is written
into its bank in any cycle when the reader is not using that bank, and each
beat written returns one ``txw_credit`` pulse. The head register drives the
write data of all banks. A copy per channel would cost 256 flops each, and we
keep it in reserve in case the channels congest. Beat 3 carries a tag through
the queue. The buffer keeps up to two descriptors and writes the oldest into
its macro once the tagged beat of its block has left the queue, so a block's
data is always in its bank before the block counts as written.

The descriptor macros serve the arbiter's rewrite at each send first, then the
segmenter's descriptor, then the timer's read, which retries until it is
accepted. A read request in cycle ``c`` goes through a constant
slot-to-bank-and-row table into registers. The SRAM is accessed in ``c+1``, a
one-hot mux selects the bank into a register in ``c+2``, and the data is valid
in ``c+3``.

Transmit control
~~~~~~~~~~~~~~~~

The window tracker decodes a control block while its beats arrive. The cycle of
a beat is the cycle in which it sits in the checker's input register and is
shown on ``rx_beat_*``.

.. list-table::
   :header-rows: 1

   * - beat
     - work in that cycle
   * - 0
     - fields, ``ack - base``, ``ack + count``, bitmap bits 0 to 127
   * - 1
     - range check, ack slot, end slot (capped at ``send``), bitmap bits 128
       to 383, the rotation selects decoded from the ack slot into one-hot
       registers (by ``ack_slot[2:0]``, by ``ack_slot[5:3]`` and by 64-bit
       group)
   * - 2
     - bitmap rotated into slot order by three AND-OR stages from those
       selects, range factors, everything decided except the CRC
   * - 3
     - two masks per slot registered, acknowledge and report, from the
       aligned bitmap and the range thermometers
   * - next
     - commit: every map, ``base``, the credit limit and the restart state
       update as an AND-OR of the registered masks with the registered
       ``rx_block_good``

A control block whose beat 0 meets the commit of the block before it forms its
offsets against both the old and the new ``base``, and the commit picks one.
This lets control blocks follow each other back to back.

The oldest-pending scan has three stages and runs in every cycle:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - first pending bit in each 64-slot group, searched from ``base`` and
       from slot 0, with a slot taken in the previous cycle masked out
   * - S2
     - pick the first group and decode the candidate slot
   * - S3
     - recheck that the candidate is still pending and not acknowledged,
       counting an acknowledge that commits in the same cycle, and register
       the offer to the arbiter

The slot taken in the previous cycle is masked in S1 through a low one-hot
registered once per 64-slot group and gated with that group, so that each copy
loads only its own 64 slots. The S3 recheck looks up the candidate for a good
and for a failed verdict of the control block that commits in that cycle, and
the registered verdict picks one at the end. The lookup leaves out the NACK,
timer, fade and restart marks, which is exact because control blocks commit
at least four cycles apart.

The arbiter commits when its read sequencer is free and its beat buffer has
room for a whole block. It then issues four beat reads, and a token for each
beat follows the three-cycle read latency, so that control and data beats
reach the beat buffer in commit order. The beat buffer holds eight beats and
feeds a skid register and the output register, which loads through the clock
gate ``u_output_gate`` enabled by ``line_tx_ready``. With ``n`` the cycle in which beat 3 of a NACK control
block is at the ``line_rx`` pins, the reissue goes as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - n + 1
     - beat 3 in the checker's input register, CRC verdict registered,
       acknowledge and report masks registered in the window tracker
   * - n + 2
     - commit of the masks with the registered verdict, pending bit set
   * - n + 3
     - scan stage S1
   * - n + 4
     - scan stage S2
   * - n + 5
     - scan stage S3, offer registered
   * - n + 6
     - arbiter decision from the registered offer, take registered into the
       tracker
   * - n + 7
     - first beat read request, taken bit cleared and hold-off set at the end
       of the cycle
   * - n + 10
     - read data returns
   * - n + 11
     - beat buffer into the output register
   * - n + 12
     - first beat on ``line_tx``

This holds whatever the phase of the NACK, against the limit of 14 cycles
without contention. A read sequence already running adds up to 3 cycles, and
like a block already on the line it counts as contention.

The control builder snapshots the receive state and the restart fields, then
builds the block one 64-bit chunk a cycle, first two header chunks and then
the bitmap chunks. Each chunk passes one CRC-32 step whose constants already
include the zero tail of the block. A build takes N + 5 cycles and the next one
starts at once. A finished block is copied into the held register in a cycle
when ``ctl_hold`` is low and is dropped otherwise. A build also starts afresh
two cycles after the verdict of a control block that clears the local restart
flag or is a new far-end restart, which is the cycle after the receive units'
resync pulse.

Receive write path
~~~~~~~~~~~~~~~~~~

In the checker, cycle 0 is the cycle in which beat 0 is in the line input
register. In cycle 0 the raw slot is formed from the sequence number and
``rx_slot_base``, which is the delivery slot minus the delivery sequence
number modulo 2^(SLOT_W+1). In cycle 1 the checker opens the slot in the
buffer, checks the window against the current delivery pointer, looks up the
received bit and registers the accept decision. The beats pass through a
two-stage delay line, so beat ``k`` is written two cycles after it was in the
input register, and the descriptor is written together with beat 0.
The CRC verdict is formed in the beat 3 cycle and goes to the window tracker
registered, so ``rx_block_good`` is high in the cycle after beat 3. The request
to set the received bit is registered straight from the unregistered verdict,
early enough for the lookup of the next block. The checker's four event
pulses come one cycle after that request.

The reassembly buffer divides the opened slot by the bank count with two small
tables (the slot split at 64) and writes through one gated register per
channel. A read on a bank or descriptor macro that is written in the same
cycle waits. Read data returns two cycles after acceptance.

The receive tracker moves ``ack`` with a four-stage scan. It picks the 64-bit
group at the ack slot, finds its first zero, clamps the result so that ``ack``
never passes the delivery pointer plus ``WINDOW_BLOCKS``, and moves ``ack``. One
pass every 4 cycles advances ``ack`` by up to 64. The published ``ack``, ack
slot and ``count`` are registered together, so the control builder always reads
a consistent set.

Deliver unit
~~~~~~~~~~~~

The deliver unit fetches descriptors ahead of the delivery pointer up to
``ack`` and holds at most two blocks. It reads only the beats that carry
payload, through a two-entry return FIFO that is bypassed when empty. Each beat
is rotated by ``(4 + 8b) mod 32`` bytes, ``b`` being the block's index in its
frame, and merged with the bytes held from the previous beat. The output
register loads on ``host_rx_tready`` through a clock gate, with a skid register
behind it. The first beat of the next frame is formed while the final beat of
the previous frame is flushed. After a resync the unit closes a frame already
begun with an aborted beat and frees blocks unread until a start of frame.

Units
-----

Every unit is one SystemVerilog module in its own file. SRAMs, clock gates,
synchronizers and reset synchronizers sit behind the wrappers
``arq_sram_256x256``, ``arq_sram_256x32``, ``arq_clock_gate``, ``arq_sync`` and
``arq_reset_sync``. Every flop but those of the reset synchronizers has a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.

The ports are gated by synchronizers of ``rst_n`` of their own.
``port_reset_west`` at the top serves ``host_tx_tready`` and
``host_rx_tvalid``. The slot arbiter and the checker each hold their own
synchronizer, ``u_port_reset``, for ``line_tx_valid`` and ``line_rx_ready``.
They sit inside the units because synthesis merges equal synchronizers at one
level into a single flop, whose tree then reached every edge. Each of the four
handshakes is gated by a plain register (``port_open``) of its unit that
samples the synchronizer, so it changes only at a ``clk`` edge, and the host
or far end sees the last transfer before a reset exactly as the unit does. The
gate closes at the first edge after ``rst_n`` falls, and a transfer at that
edge still completes. Until the first ``clk`` edge after power-up the gate
registers hold random values, so each handshake is also gated by a power-on
synchronizer (``u_port_power_west`` at the top for the host ports,
``u_port_power`` in the arbiter and the checker) whose input is
``rst_n | presetn``. It clears at once while both resets are low, as at
power-up, and a reset of either domain alone leaves it set. The unit flops take a
registered copy of a third synchronizer's output, ``core_reset``, and every unit
registers it once more as its own ``unit_reset``, which keeps the wide reset
trees out of the paths into the unit logic. The units are therefore released
two cycles after the ports, while every ready and valid register is still
clear. Whatever a unit does in the first cycles of a reset, before its own
reset has risen, is cleared by the reset in the next cycle. After ``rst_n``
is released the gate registers open at the third ``clk`` edge and the units
leave reset at the fifth, so ``host_tx_tready`` and ``line_rx_ready`` stay low
for the first four whole cycles. ``apb_pready`` stays low for the first two
whole ``pclk`` cycles after ``presetn`` is released.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``arq_tx_segmenter``
     - host stream input register and skid, 64-bit rotation, header, CRC-32,
       block assembly, sequence assignment, writes into the retransmit buffer
       and descriptor store
   * - ``arq_tx_buffer``
     - data banks and descriptor macros, write registers, read mux, bank
       conflict arbitration (the reader wins and the writer waits)
   * - ``arq_window_tracker``
     - acked, pending and hold-off bitmaps, ``base``, ``send``, acknowledge and
       NACK processing, credit limit, fade end, timer, oldest-pending scan,
       restart flag and epochs
   * - ``arq_slot_arbiter``
     - one decision a slot, read sequencing, fade input register, beat
       buffer, line transmit stream
   * - ``arq_ctrl_builder``
     - snapshot of the receive state into a control block with its CRC, ready
       before the slot that sends it
   * - ``arq_rx_checker``
     - line receive stream, CRC-32 check, header decode, window check, data
       write, receive beats towards the window tracker
   * - ``arq_rx_buffer``
     - data banks and descriptor macros, read mux, conflict arbitration (the
       line writer wins)
   * - ``arq_rx_tracker``
     - received bitmap, delivery pointer, ``ack``, highest received, ``count``,
       NACK and acknowledge requests
   * - ``arq_rx_deliver``
     - in-order reads, header strip, rotation, ``tkeep``, ``tlast`` and
       ``tuser``, host receive stream
   * - ``arq_apb_regs``
     - APB slave in ``pclk``, settings and counter snapshots crossing by
       handshake
   * - ``arq_counters``
     - event counters in ``clk``
   * - ``walpole_arq``
     - top: wiring, reset synchronizers, scan ports

Unit interfaces
~~~~~~~~~~~~~~~

All signals are in the ``clk`` domain unless named otherwise. A pulse lasts one
cycle. Widths use ``SLOT_W = clog2(WINDOW_BLOCKS)``.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``port_reset_west``
     - top, segmenter and deliver unit
     - ``rst_n`` synchronizer output, asserted asynchronously, sampled by
       the gate registers of the host valid and ready ports
   * - ``port_powered_west``
     - top, segmenter and deliver unit
     - power-on synchronizer output, low while both resets are low, gating
       the host valid and ready ports directly
   * - ``core_reset``
     - top, every unit
     - the ``u_core_reset_sync`` output registered once; each unit registers it
       again as the reset of its flops
   * - ``tx_write_seq[15:0]``
     - segmenter, window tracker
     - ``write``: blocks below it are complete in the retransmit buffer, data
       and descriptor, and may be read from the next cycle; steps on the
       registered ``txdw_done``
   * - ``tx_base_seq[15:0]``
     - window tracker, segmenter and control builder
     - ``base``
   * - ``txw_valid``, ``txw_bank``, ``txw_row``, ``txw_data[255:0]``
     - segmenter, transmit buffer
     - one beat write, valid for exactly one cycle and never refused; each
       beat spends one write credit
   * - ``txw_credit``
     - transmit buffer, segmenter
     - pulse per beat written into its bank; the segmenter starts with
       ``WRITE_CREDITS`` = 3 and can spend a returned credit the cycle after
       it arrives
   * - ``txdw_valid``, ``txdw_slot``, ``txdw_data[31:0]``
     - segmenter, transmit buffer
     - descriptor at block creation, a one-cycle pulse with beat 3 of the
       block; the buffer holds up to two
   * - ``txdw_done``
     - transmit buffer, segmenter
     - pulse when a descriptor is written into its macro, which is only after
       the block's beat 3 has left the write queue
   * - ``txr_*``
     - slot arbiter, transmit buffer
     - beat read by slot and beat; always accepted; data returns exactly three
       cycles later with ``txr_data_valid``
   * - ``txaw_*``
     - slot arbiter, transmit buffer
     - descriptor rewrite at each send; always accepted
   * - ``txtr_*``
     - window tracker, transmit buffer
     - timer's descriptor read, valid and ready; data two cycles after
       acceptance with ``txtr_data_valid``
   * - ``rx_beat_valid``, ``rx_beat_index[1:0]``, ``rx_beat_data[255:0]``
     - checker, window tracker
     - each received beat while it is in the checker's input register, with
       its index in the block; bits 127:0 come from a copy register in the
       checker that loads with the input register, so that the tracker's
       bitmap alignment does not load the input register's outputs
   * - ``rx_block_good``
     - checker, window tracker
     - in the cycle after beat 3: ``last`` is on beat 3 and on no earlier beat,
       and the CRC matches
   * - ``rx_resync_armed``, ``rx_resync_seq[15:0]``
     - window tracker, checker, receive tracker and deliver unit
     - set in the beat-3 cycle of a control block that resynchronizes the
       receiver (the block that clears the restart flag, or a new far-end
       restart), with its ``tx_base``; each receive unit registers
       ``rx_resync_armed & rx_block_good``, and the sequence number, as its own
       resync pulse, so all three act in the same cycle
   * - ``restart_pending``, ``local_epoch[7:0]``, ``far_epoch_echo[7:0]``
     - window tracker, control builder
     - restart fields of outgoing control blocks
   * - ``rx_synced``
     - receive tracker, checker
     - a good control block has been received since the core reset
   * - ``rx_ack_seq``, ``rx_ack_slot``, ``rx_count``, ``rx_deliver_seq``,
       ``rx_received[WINDOW_BLOCKS-1:0]``
     - receive tracker, control builder (and checker, deliver unit)
     - receive state; ``rx_received`` is indexed by slot
   * - ``rx_gap``
     - receive tracker, control builder
     - pulse: a new gap was found
   * - ``ctl_ready``, ``ctl_hold``, ``ctl_beat_sel[1:0]``,
       ``ctl_beat_data[255:0]``, ``ctl_current``
     - control builder, slot arbiter
     - a complete control block is held and not yet sent; ``ctl_hold``
       freezes it from the cycle after its commit until its last beat is
       read; ``ctl_beat_sel`` selects a beat combinationally; ``ctl_current``
       is high while its restart flag and echo equal the current ones
   * - ``ctl_nack``
     - control builder, slot arbiter
     - a NACK request is set and the held block's snapshot was taken while a
       request was pending, so the block reports a gap
   * - ``restart_changed``, ``restart_heard``
     - window tracker, control builder and slot arbiter
     - pulses in the cycle after a good control block: the restart flag
       cleared or a new far-end restart was taken (together with the receive
       resync), and the block carried the restart flag
   * - ``ctl_sent``
     - slot arbiter, control builder
     - pulse in the cycle after a control block is committed to the line
   * - ``pick_valid``, ``pick_reissue``, ``pick_slot``
     - window tracker, slot arbiter
     - the offer from the last scan stage, the oldest pending block
       (``pick_reissue`` set) or else the next new block
   * - ``pick_take``
     - slot arbiter, window tracker
     - the arbiter commits the offer; the tracker registers the take and
       clears the taken bit one cycle later
   * - ``tx_time[15:0]``
     - window tracker, slot arbiter
     - time in units of 16 cycles, written into the descriptor at each send
   * - ``fade``, ``fade_end``
     - slot arbiter, window tracker
     - the registered ``fade_active``, and a pulse in the cycle after it falls
   * - ``rx_slot_base``
     - receive tracker, checker
     - delivery slot minus delivery sequence number, modulo 2^(SLOT_W+1)
   * - ``rxw_open``, ``rxw_*``, ``rxdw_*``
     - checker, reassembly buffer
     - ``rxw_open`` converts the slot of a new block to bank and row, then
       beats are written one a cycle and the descriptor with beat 0
   * - ``rx_done_valid``, ``rx_done_seq``, ``rx_done_slot``
     - checker, receive tracker
     - pulse in the cycle after beat 3, straight from the unregistered
       verdict: a good data block was accepted, set its received bit
   * - ``rx_free``
     - deliver unit, receive tracker
     - pulse: the slot at the delivery pointer is freed
   * - ``rxr_*``, ``rxdr_*``
     - deliver unit, reassembly buffer
     - beat and descriptor reads, valid and ready, data two cycles after
       acceptance
   * - ``cfg_window``, ``cfg_timeout``, ``cfg_holdoff``, ``cfg_ack_interval``
     - APB registers, core
     - settings in force, 16 bits each
   * - ``events``
     - units, counters
     - one pulse per event; see the counter registers in the interface
       specification

Port registering
~~~~~~~~~~~~~~~~

Every port is registered at the block boundary: an input goes straight into a
flop and an output comes straight from one, apart from the reset gating of
valid and ready. The two ready inputs of output streams (``line_tx_ready`` and
``host_rx_tready``) are the exception. A ready that is registered first is seen
one cycle late, when the output flops have already loaded their next value, so
no logic behind such a flop can keep valid/ready. Each of these ready inputs
therefore drives the load enable of its output register directly, and a skid
register behind the output register lets the logic upstream work from a
registered ready. On the line side the 257-bit output register loads through
the clock gate ``u_output_gate``, whose enable is ``line_tx_ready`` or an empty
output register, so that the ready pin meets one gate instead of a buffer tree
to every data mux. The time left on these paths is derived in Main sizes and
margins.

APB registers
-------------

The APB slave runs in ``pclk`` from registered bus inputs. ``apb_penable`` is
not used. A transfer starts on its first registered cycle with ``apb_psel``
high, in the setup or the access phase, and is answered no earlier than the
second access cycle, so every access has at least one wait state. An access
whose setup phase fell into the last cycle of an APB reset is therefore still
answered. The two cycles after a completion still show the finished transfer
and are skipped.

A settings write updates the register and raises a request that crosses to
``clk`` through a two-stage synchronizer. The core loads every ``cfg_*`` word
from the registers and raises the acknowledge, which crosses back the same way
before the access completes. A SNAPSHOT write works alike, and the core copies
every counter into the held words instead. Request and acknowledge are
four-phase. The ``clk`` side needs only a few of its own cycles, well within one
``pclk`` cycle, so the timing below holds whatever the phase of the two clocks.

.. list-table::
   :header-rows: 1

   * - ``pclk`` cycle
     - settings write
     - SNAPSHOT write
   * - 1
     - setup phase
     - setup phase
   * - 2
     - access checked, register written, request raised
     - access checked
   * - 3
     - request crosses, ``cfg_*`` loaded, acknowledge raised
     - request raised
   * - 4
     - acknowledge crosses
     - request crosses, counters captured, acknowledge raised
   * - 5
     - completion registered
     - acknowledge crosses
   * - 6
     - ``apb_pready`` high
     - completion registered
   * - 7
     -
     - ``apb_pready`` high

A read takes three ``pclk`` cycles and a settings write during a core reset
also takes three, because it only updates the register. The register values are
sent again after every reset. This resend shows in STATUS bit 1, which is why
STATUS reads 0x3 during a core reset, and it completes within 9 ``pclk`` cycles
of the release. A settings write that arrives while a transfer is in flight
waits for it and then starts its own.

Event counters
--------------

Each unit raises one pulse per event. The counters register the pulses once,
because they come from all over the block, and count in the next cycle, so an
event shows in its counter two cycles after its pulse. The counters are 32 bits,
wrap, and are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - n
     - pulse
     - unit
     - raised when
   * - 0
     - ``ev_frame_accepted``
     - segmenter
     - the last beat of a frame with at least one byte is taken in
   * - 1
     - ``ev_frame_dropped``
     - segmenter
     - the last beat of a run dropped after a reset is taken in
   * - 2
     - ``ev_block_new_sent``
     - slot arbiter
     - a data block is committed for its first send
   * - 3
     - ``ev_block_reissued``
     - slot arbiter
     - a data block is committed again, whatever made it pending
   * - 4
     - ``ev_control_sent``
     - slot arbiter
     - a control block is committed
   * - 5
     - ``ev_timer_expiry``
     - window tracker
     - the timer marks pending a block that was neither pending nor
       acknowledged
   * - 6
     - ``ev_block_accepted``
     - checker
     - a good data block is accepted into the reassembly buffer
   * - 7
     - ``ev_crc_error``
     - checker
     - a block fails its CRC or has a misplaced ``last``, once per block
   * - 8
     - ``ev_block_rejected``
     - checker
     - a good data block is rejected (see Receive path)
   * - 9
     - ``ev_control_accepted``
     - checker
     - a good control block is received
   * - 10
     - ``ev_frame_delivered``
     - deliver unit
     - a ``tlast`` beat without ``tuser`` moves on ``host_rx``
   * - 11
     - ``ev_frame_aborted``
     - deliver unit
     - an aborted beat moves on ``host_rx``
   * - 12
     - ``ev_far_restart``
     - window tracker
     - a new far-end restart is seen

Floorplan and clocking
----------------------

Floorplan
~~~~~~~~~

The outline is a rectangle 1.5 times as high as it is wide, sized for 52%
utilization with the macros counted. The host pins are on the west edge and the
line pins on the east edge, which are the long edges, and the APB, fade, clock,
reset and scan pins are on the south edge. The transmit half of the block is
the north half and the receive half the south half, so each half has its host
pins and line pins on the same level.

In each half the eight data banks stand unrotated in two rows of four. Every
fakeram pin is on one edge on M4, so the banks form facing pairs around two
vertical channels, the left bank mirrored (MY) and the right one in R0. The
descriptor macros sit at the east ends of the rows, next to the units that read
and write them. The segmenter and the deliver unit sit in a strip along the
west edge, each beside its own host pins. The window tracker, slot arbiter,
control builder, checker and receive tracker sit in a strip along the east edge
around the boundary between the halves, which keeps the NACK loop and the
control block path short. The APB slave and the counters sit at the south edge.
In the transmit half the head of the write queue drives the write data of every
bank from one register. In the receive half the write data is registered once
per channel next to the banks. In both halves read data passes a 4-to-1 mux in
each channel and a 2-to-1 mux and register in the strip. Each channel leaves
room for hold buffers on the SRAM inputs. At 448 or 576 blocks the arrays are
drawn again for the other bank counts.

Signals use M1 to M7. Every third M7 track over the whole block is kept empty
for the chip's own buses, and M8 and M9 carry only power. The grid has M1 and
M2 rails, M5 and M6 straps and an M8 and M9 mesh, whose via stacks stay off
the reserved M7 tracks. Each macro gets M5 straps over its M4 supply pins, and
the block's supply pins are on M9.

M9 is thin (0.4 ohm a square in the sign-off extraction), so most of the static
drop lies in the mesh around each bump. With 1.6 um straps every 21.6 um per
rail, run route-01 dropped 3.99% on VDD against the 2.5% limit, at one feed
point per bump and a bump pitch of 43.2 um per rail. The mesh therefore has a
1.6 um strap every 10.8 um per rail on both layers, which brought the drop to
2.71% with one point per bump. A bump's pad spreads its current along its
strap, so the sign-off sources model each bump as a 16 um pad that feeds its
M9 strap every 4 um, and the integration notes ask the chip for pads of at
least that length. Each M5-to-M8 via stack is
one cut wide and six cuts tall, which keeps its M6 landing at 444 nm, below the
640 nm maximum M6 width, and gives its M7 pad 11 nm of enclosure at both ends.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` runs the whole data path, the counters and the core side of the
crossings. ``pclk`` runs only the APB slave and its registers. Each reset is
asserted asynchronously and released through an ``arq_reset_sync`` in each
domain, so each domain also sees the other domain's reset and can abandon a
half-done handshake. In test mode the synchronizers are bypassed. Every other
flop has a synchronous reset.

.. list-table::
   :header-rows: 1

   * - instance
     - input
     - clock
     - use
   * - ``u_core_reset_sync``
     - ``rst_n``
     - ``clk``
     - ``core_reset`` through one register
   * - ``u_port_reset_west``, ``u_slot_arbiter/u_port_reset``,
       ``u_rx_checker/u_port_reset``
     - ``rst_n``
     - ``clk``
     - gating of the host and line handshakes
   * - ``u_port_power_west``, ``u_slot_arbiter/u_port_power``,
       ``u_rx_checker/u_port_power``
     - ``rst_n | presetn``
     - ``clk``
     - power-on gating of the host and line handshakes
   * - ``u_apb_reset_sync``
     - ``presetn``
     - ``pclk``
     - APB reset
   * - ``u_apb_reset_to_core``
     - ``presetn``
     - ``clk``
     - APB reset seen by the core, and with ``core_reset`` the power-on reset
   * - ``u_core_reset_to_apb``
     - ``rst_n``
     - ``pclk``
     - core reset seen by the APB side

The power-on reset, both resets asserted together, clears the restart epoch
and the segmenter's record of whether the host is inside a frame.

Clock tree
~~~~~~~~~~

Both trees are built by the flow's clock stage on LVT buffers, with the clock
wires estimated on M5 and clusters of at most 20 flops within 30 um. Four
steps go beyond the stock tree builder.

- Every clock gate above 24 flops is cloned, so that each copy drives one
  compact group of at most 24 flops, split by location. A gate above a
  thousand flops sat under a subtree of its own some 300 ps deep, so its clock
  pin, which times its enable, came that much before its flops. The copies
  share the enable and test enable nets. A group spread wider than 40 um is
  halved further, down to 6 flops.
- A gate whose flops lie within 40 um (half perimeter) drives them itself.
  The tree builder gives every gated net a tree of its own, two or three
  buffer levels even for 30 flops in a 13 um box, so on route-05 each copy's
  clock pin came 81 to 111 ps (SS) before its flops and its enable paths
  lost that much. Once the tree is built, the buffers below such a gate are
  removed and the gate becomes an ICGx8DC. The balancing below then delays
  the gate's clock input instead, which its enable paths do not see.
  Sign-off holds every register clock pin to 60 ps of slew at TT. The first
  version drove up to 48 flops from an ICGx5, and on rebuild-02's routed
  block 2,362 clock pins behind such copies read more than 60 ps, up to
  117 ps. With at most 24 flops on an ICGx8DC, whose output drives 1.6
  times as hard at 2.7 times the clock pin load, the placement estimate at
  TT reads 28 ps at worst, against 71 ps for the first version, and 873 of
  879 gates drive their flops (run cts-04).
- A flop that the builder leaves on a net that also feeds its buffers gets a
  buffer of its own beside it, since that net's slew is a branch's
  (``u_tx_segmenter/done_return`` read 75 ps at TT on rebuild-02).
- The tree builder treats clock gates and SRAMs as macros and clusters them
  apart from the flops. These clusters are held to 8 sinks within 40 um,
  because with the stock 168 um one leaf drove gates so far apart that its
  wire took 180 ps and skewed the chains' hold paths.
- The tree builder balances the clock gates' own pins, not the flops behind
  them, and its delay buffers overshoot. In route-01 the flops' arrivals at SS
  spread from 487 to 714 ps, grouped by clock gate. After the tree is built we
  walk it from the root down, and where every flop below a buffer or gate
  arrives more than 12 ps before the 75th percentile of the arrivals, its
  input gets BUFx2 delay buffers, up to four a round over eight rounds. Late
  branches are left alone. Moving their inputs up the tree was tried on the
  route-01 tree and loaded the upper nets so much that every branch below them
  came later still.
- The SRAMs stay where the builder put them, near the flops' mean, and their
  write pins, which hold for 50 ps, get hold buffers in the channels. Route-01
  moved each SRAM's clock pin up the tree until it arrived 40 ps before the
  flops' mean. On the next tree that loaded the upper nets that the transmit
  banks share, so the banks ended 740 to 780 ps against a mean of 696 ps and
  flops below them near 900 ps, and the step was dropped.

- Port registers, the registers that a host, line or fade port reaches, must
  stay within 5% of the period (47 ps) of the mean arrival at every corner,
  and the port budgets count from that mean. After the balancing, a group of
  port registers on one leaf that arrives more than 20 ps from the mean at SS
  or FF gets a leaf buffer of its own at its centre, fed from higher up the
  chain above its old leaf, one level at a time, with a repeater halfway
  where the feed is over 60 um away and, between two levels, delay buffers
  behind the earlier one. Each choice is timed at both corners before it is
  kept. On route-02's tree 41 port registers of the segmenter and the
  deliver unit on the west strip arrived up to 115 ps late, because their
  leaves hang on 70 um wires from the tree, and the step brought every group
  within 17 ps at SS and FF. Port registers on a gate that drives its flops
  move with the gate, whose clock input is fed again in the same way. Those
  groups sat on the mean at SS and 20 to 26 ps late at FF on cts-03, so the
  direction, up the chain or behind delay buffers, is taken from the middle
  of the two offsets.

The timing repair after the tree reads the constraints again with the tree
built, so that the port budgets count from its mean arrival. Before it
repairs, the scan chains are stitched again by clock leaf
(``flow/scan_reorder.tcl``). The chains were stitched by location before the
tree, so that neighbours on one chain sat on branches up to 200 ps apart and
the shift paths between them wanted hold buffers. The new order walks each
domain's tree depth first, latest branch first, takes each leaf's flops as a
short path, and cuts the walk into chains of equal length that start and end
on the flops nearest their ports. The repair then works on setup at SS and on
hold at both corners with ``scan_en`` and ``test_mode`` free, so that the
chains' paths get their hold repair too. With the new order the repair
inserted 9,541 hold buffers where route-02's had inserted 21,554 (run
route-05).

After the reorder every switching port gets a BUFx4 between it and the logic,
which sign-off's electrical check asks for. Most outputs already come from a
flop's inverter, so an output keeps its new buffer only where the net behind
it comes from a flop or a gate. These are the 16 scan outputs, which the last
flop of each chain drives, and six outputs behind gates (``apb_pready``, the
valid and ready outputs with their reset gating, ``host_rx_tlast`` and
``host_rx_tuser``). On rebuild-02's tree database the
step kept 619 buffers, 597 on inputs and 22 on outputs, and no port then met
a gate directly. Rebuild-02 itself had none and failed the check on 52
ports.

Port budgets as sign-off sees them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count the port budgets from the register nearest the mean
clock arrival. Sign-off loads one corner at a time and takes the nearest
register at each, while the flow's sessions load SS and FF together, and
with both loaded the register nearest the mean at both is a third one. On
route-04 that register's clock came 36 ps before sign-off's at SS and 27 ps
before it at FF, so the old repair rounds saw the port paths with that much
more setup and less hold than sign-off, and filled the inputs with hold
buffers that then cost setup (ten of them ahead of
``u_rx_checker/beat_low_copy[84]``). Every repair session therefore finds
sign-off's register at each corner and shifts the maximum delays by the
difference of the late arrivals at SS and the minimum delays by that of the
early arrivals at FF (``align_port_references`` in ``flow/common.tcl``). With
it the repair session read route-04 at exactly sign-off's figures: -38.4 ps
and -1,688 ps of setup at SS, +6.1 ps of hold at FF.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The wires of detailed routing add slew and hold misses that placement and
global-route estimates do not show, so the routed block gets repair rounds
(``flow/post_route.sh``). Each round extracts the block, times it on that
extraction and stops there if setup has 3 ps, hold 1 ps in both test control
states and no pin misses slew or capacitance. Otherwise it repairs, in this
order:

- a net whose loads read over 85% of the 320 ps slew limit gets a strong
  buffer beside its driver for those loads (a buffer halfway left the driver
  a long stub of its own on route-04, 372 ps at its input),
- slew and capacitance with a 15% margin, then setup to 10 ps,
- hold buffers that sit on a path that misses setup come out where the hold
  slack at their output covers their delay at FF with 4 ps to spare,
- hold at both corners to 4 ps, in both test control states, and a delay
  buffer beside any endpoint that the hold repair leaves,

and routes in detail only the nets that it touched, so that every other net
keeps the wires that it was timed on. The timer keeps one set of parasitics
a corner, and once an extraction has been read, a net that is estimated
alone keeps none, so its wires read as free. Each round therefore writes the
placement estimate of every net to a SPEF and merges the changed nets of it
into the extraction (``flow/spef_merge.py``) after every step, so that each
changed net is timed on its estimate and every other net on its extraction.
Those estimates take the wire resistance and capacitance scaled by 1.2 and
1.3, since a changed net is routed around the wires that the round keeps:
rebuild-02's second round routed its 1,044 nets with 1.22 times the
resistance and 1.32 times the capacitance of their placement estimates, and
its worst path read +0.5 ps on the merged parasitics and -49.4 ps extracted.
Where the router stops on a pin without access point on a net that it was
to keep (DRT-1231), the route runs again with that pin's net and the signal
nets of the cells within a row and a micron of it unrouted too, up to six
tries, and then with every signal net unrouted. There are at most four
rounds. The clock is never edited after routing. The same rounds serve the
kit update's ECO on its frozen database.

Each round's route stops after 10 iterations, and the violations that it
leaves are taken up by the next. After the rounds, one more round
(``route_clean``) repairs the extraction to 20 ps of setup margin, twice
the rounds' 10 ps, since on rebuild-04 a path that round 4 read at
+10.2 ps on its merged parasitics came out at -6.0 ps after routing; its
route runs up to 40 iterations (rebuild-04's second round left 292
violations in one crowded spot of the window tracker, which took 21
iterations to clear). The final stage then looks by query for what that
route leaves: the signal nets that the router's report names, and the
signal nets with a V1 cut within 23 nm, corner to corner, of another V1
cut (the kit's rule for two V1 cuts with M2 end-caps, which the router's
technology LEF does not carry; rebuild-04 had one, on a clock gate copy's
clock pin beside the cell's own V1). Those nets are routed again, each such
cut blocked on V1, at most twice, before the GDS.

Crossings
~~~~~~~~~

Apart from the resets, only the two handshakes cross between the clocks. The
request and acknowledge bits pass two-stage ``arq_sync`` instances, and the
words that they qualify are held stable while they are taken.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - direction
     - qualifies
   * - ``u_set_request_sync``
     - ``pclk`` to ``clk``
     - the settings registers into ``cfg_*``
   * - ``u_set_ack_sync``
     - ``clk`` to ``pclk``
     - completion of a settings write
   * - ``u_snap_request_sync``
     - ``pclk`` to ``clk``
     - the counter capture into the held words
   * - ``u_snap_ack_sync``
     - ``clk`` to ``pclk``
     - the held words into ``apb_prdata``, through ``snapshot_valid``

Scan
~~~~

The block has full scan with 16 chains, and no chain mixes the two domains.
The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
stitched in the layout. The reset synchronizers' flops with an asynchronous
reset are the only flops left out of scan.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 14
     - ``clk``
     - 1,258 or 1,259
   * - 15
     - ``pclk``
     - 141

The ``pclk`` domain has too few flops for chain 15 to come within 10% of the
``clk`` chains, so only chains 0 to 14 are balanced. Every scan flop is an
SDFHx1 with only a QN output, so the chain data is inverted once per cell.
The chains are first stitched by location after global placement, and
stitched again by clock leaf once the tree is built (see the clock tree
below). The repair stage after the tree writes the order and the parity of
each chain into ``scan_chains.txt``, which the scan shift simulation reads.

In the functional mode the scan ports get a port delay of 380 ps, and those of
chain 15 get 4.5 ns. The shift mode uses the shift budgets. In shift, as in the
functional mode, the resets are asynchronous inputs with no input delay: every
path from them keeps the 943 ps bound, counted from the port, and has no hold
check. An input delay at the clocks' mean arrival would start these paths at
the tree's latency (about 714 ps at SS on route-02) while the bound ignores
latency at the capturing end. The crossing exceptions name the synchronizer first stages and the
word-capture registers, not whole clocks. The SRAMs have only a typical view,
so their timing gets a 10% derate.

Clock gates are placed in the RTL through ``arq_clock_gate`` on the
wide data registers, with the synchronous reset ORed into each enable and the
test enable on ``scan_en``. No automatic clock gating runs, because it would
let flops with a synchronous reset miss their reset. In scan shift both clocks
run at 10 ns, and ``scan_en`` and ``test_mode`` are held by case analysis in
each mode.

RTL freeze
----------

The RTL was frozen at commit 2486fa5, whose last changes came from the
placed timing reports of runs place-08 and later: the line ports' reset
synchronizers inside the slot arbiter and the checker, the line output
register behind a clock gate, and the one-hot lookups in the window tracker
and the checker. The control-block defects of design review R22 to R28 and the
power-up state of the stream handshakes (R32) then needed changes in the
control builder, the slot arbiter, the trackers, the checker, the four port
gates and their power-on synchronizers, so the design is laid out again from
the RTL of commit 65ecc2e in a new run (rebuild-06) rather than changed by an
ECO on the frozen database. The outline, the pin order and the flow are unchanged. The bench
covers at least 90% of the RTL's lines and branches in CI with no exclusion.

Kit-update ECO
--------------

After the base signs off, the kit owners' update bans every SLVT flip-flop,
latch and clock gate and the smallest inverter of each Vt, and raises the
capacitance per unit length of M1 to M5 by 12%. ``flow/kit_update.py`` makes
the update at build time from the installed kit: a list of the 50 banned
cells, and copies of the layer RC and of the extraction rules with the raised
capacitance, all under ``build/kit_update``. It stops where a cell, layer or
table that it expects is missing from the kit.

The base mostly keeps the banned cells out already. Synthesis and the clock
stage take flops, clock gates and clock buffers from LVT, the repairs may not
size a scan flop into SLVT, and the platform's don't-use list has every
``xp`` cell, the smallest inverters among them. Route-04b has no banned cell
(``make banned-count``). The update then costs only timing:
the what-if on route-04b (run whatif-03) read -25.8 ps of setup at SS on 137
endpoints, in the bitmap scan and the receive deliver unit's paths, with the
port paths at +3.3 ps and the SRAM reads at +66 ps.

The ECO (``make eco``) is the post-route stage of the flow, run again on the
base's final database in ``build/eco``. Its repair and routing sessions read
the update's layer RC, its extractions read the update's rules, and the
banned cells are on the don't-use list. Its first round also swaps any banned
cell for its LVT twin (RVT where there is none), or a banned inverter for the
smallest allowed one of the same Vt. The rounds repair by sizing, Vt swaps,
buffering and hold buffers, and route in detail only the nets that they
touched, so that macros, pins, the reserved M7 tracks and the clock tree stay
as the base has them. New cells of the ECO are named ``kit1_*`` to
``kit3_*`` by round, apart from the base's own ``post*`` cells.

The ECO is signed off as the ``eco`` variant of the sign-off configuration.
It times every corner on the update's extraction rules, holds the logic, the
pins, their order and the outline to the base's final database, and bounds
the changed standard cells (added, removed, resized and moved) at 5% of the
base's count. Our own checks on the ECO's database add that no banned cell
remains, that the SLVT share stays at or below 35%, and that the SRAMs, the
reserved M7 blockages and tracks, and the die are exactly the base's
(``flow/eco_frozen.py``).
