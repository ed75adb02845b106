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

Main sizes
----------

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

One block slot of four cycles carries 128 bytes, so the line rate is
128 * 8 / (4 * 0.943 ns) = 271 Gb/s raw and 120 * 8 / 3.772 ns = 254 Gb/s of
payload. The window must cover one round trip of the link. At about 265 slots
of round trip (the figure the plan is drawn for) a window of 512 leaves room for
one round trip of reissues behind a full round trip of new data.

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
     - ``ack``: the next sequence number that the receiver expects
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
missing. Every bit at or above ``count`` is zero. All other bits up to byte 123
are zero. Every field sits in beats 0 to 2, so a receiver decodes and aligns
it while beat 3 and the CRC verdict arrive.

Protocol
--------

Transmit window
~~~~~~~~~~~~~~~

The transmitter holds three sequence numbers. ``base`` is the oldest block not
yet acknowledged, ``send`` is the oldest block never sent, and ``write`` is the
next block that the segmenter will build. Blocks from ``base`` up to ``write``
are in the retransmit buffer. The segmenter stops while ``write - base``
equals the ``WINDOW`` setting. A new block is sent only when ``send`` is below
the far end's credit ``limit``.

A block's slot in either buffer is ``(base_slot + (seq - base_seq)) mod
WINDOW_BLOCKS``, never ``seq mod WINDOW_BLOCKS``, so the depth need not be a
power of two. Slots are handed out in order from 0 after reset, so the writer
and the in-order readers simply step their slot. Slot ``s`` lies in bank
``s mod B`` at rows ``4*(s div B)`` to ``4*(s div B)+3``, where ``B`` is the
bank count. Its descriptor is row ``s mod 256`` of descriptor macro
``s div 256``.

Control block processing
~~~~~~~~~~~~~~~~~~~~~~~~

A control block is acted on only when its CRC passes. Its ``ack``,
``limit``, ``count`` and bitmap are applied only when its restart flag is
clear and the local restart flag is clear (or is being cleared by this very
block, see below). Then:

* An ``ack`` outside the range from ``base`` to ``send`` is ignored, with the
  rest of the block's acknowledge fields. Otherwise ``base`` moves to ``ack``
  and the slots below it are freed.
* For each bit ``i`` below ``count``: a set bit marks ``ack + i`` acknowledged
  (a selective acknowledge); a clear bit is a selective NACK and marks
  ``ack + i`` pending, unless it was never sent, is acknowledged, or is within
  its reissue hold-off.
* ``limit`` replaces the credit limit.

Slot decisions
~~~~~~~~~~~~~~

Once per four-cycle slot the slot arbiter picks, in this order:

1. a control block, when one is due;
2. the oldest pending block (the first pending slot from ``base``);
3. the oldest unsent block, when ``send`` is below ``write`` and below the
   credit limit, and the local restart flag is clear;
4. nothing.

A control block is due when the receiver has found a new gap (a NACK), when
the acknowledge interval (an APB setting, in slots) has passed since the last
control block and the receive state has changed or a data block has arrived
since then, at fade end, and every acknowledge interval while the local
restart flag is set. After a core reset the first control block is due at
once. With nothing received and everything acknowledged, the engine sends
nothing, so an idle link stays idle.

A picked block is checked again at the decision stage (still pending and not
acknowledged), because acknowledges can land while the scan runs. When the
line is idle a slot starts in the cycle that a decision is ready. A pending
block that is reissued starts a hold-off (an APB setting, by default about
one round trip) during which NACKs for it are ignored, because every control
block sent before the reissue arrives still reports it missing. Two hold-off
bitmaps alternate, each cleared after half the hold-off, so the hold-off of
one block lasts between one half and one whole setting.

The timer reads the descriptor of the block at ``base`` and marks it pending
when ``send`` is beyond ``base`` and that block's last send is older than the
timeout. It never acts on an empty window.

While ``fade_active`` is high the arbiter sends nothing, control blocks
included. At fade end every sent and unacknowledged block is marked pending,
its hold-off is cleared, and a control block goes first.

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
* The receiver drops data blocks until it receives the good control block that
  clears the restart flag. It then takes that block's ``tx_base`` as its
  expected sequence number. A control block built before the far end saw the
  reset can carry a ``tx_base`` for blocks that the receiver has already
  delivered, so only a block that echoes the new epoch is trusted.

Each engine records the ``epoch`` of every good control block that it receives
and sends it back as ``echo``. A good control block whose restart flag is set
and whose ``epoch`` differs from the recorded one is a new restart of the far
end. The receiver then takes the block's ``tx_base`` as its expected sequence
number, drops what it holds, and ends a frame already begun on ``host_rx``
with an aborted last beat. The transmitter clears every acknowledged and
hold-off bit and marks every sent block that it still holds pending, because
the far end has lost the blocks that it had acknowledged selectively.

After taking a new expected sequence number the receiver frees blocks without
delivering them until one with the start-of-frame flag arrives, so it never
starts in the middle of a frame.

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

Units
-----

Every unit is one SystemVerilog module in its own file. SRAMs, clock gates,
synchronizers and reset synchronizers sit behind the wrappers
``arq_sram_256x256``, ``arq_sram_256x32``, ``arq_clock_gate``, ``arq_sync`` and
``arq_reset_sync``. Every flop but those of the reset synchronizers has a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
The core reset ``core_reset`` is the inverted output of the ``rst_n``
synchronizer. It asserts asynchronously, and every valid and ready output is
gated with it, so no transfer completes from the first edge of a reset.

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
     - one decision a slot, read sequencing, fade input register, line
       transmit stream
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
   * - ``tx_write_seq[15:0]``
     - segmenter, window tracker
     - ``write``: blocks below it are complete in the retransmit buffer, data
       and descriptor, and may be read from the next cycle
   * - ``tx_base_seq[15:0]``
     - window tracker, segmenter and control builder
     - ``base``
   * - ``txw_*``
     - segmenter, transmit buffer
     - one beat write (bank, row, data) with a valid and ready handshake
   * - ``txdw_*``
     - segmenter, transmit buffer
     - descriptor write at block creation, valid and ready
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
       its index in the block
   * - ``rx_block_good``
     - checker, window tracker
     - in the cycle of beat 3: ``last`` is on beat 3 and on no earlier beat,
       and the CRC matches
   * - ``rx_resync``, ``rx_resync_seq[15:0]``
     - window tracker, receive tracker and deliver unit
     - pulse: take ``rx_resync_seq`` as the expected sequence number (first good
       control block after a core reset, or a new far-end restart)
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
   * - ``rx_version[3:0]``
     - receive tracker, control builder
     - steps at every change of the receive state
   * - ``ctl_ready``, ``ctl_hold``, ``ctl_beat_sel[1:0]``,
       ``ctl_beat_data[255:0]``, ``ctl_version[3:0]``
     - control builder, slot arbiter and receive tracker
     - a complete control block is held; ``ctl_hold`` freezes it while it is
       sent; ``ctl_beat_sel`` selects a beat combinationally; ``ctl_version``
       is the ``rx_version`` of its snapshot
   * - ``ctl_sent``
     - slot arbiter, receive tracker
     - pulse when a control block is committed to the line; the tracker clears
       ``nack_due`` and ``ctl_wanted`` if ``rx_version`` still equals
       ``ctl_version``
   * - ``nack_due``, ``ctl_wanted``
     - receive tracker, slot arbiter
     - a new gap was found; the state changed or a data block arrived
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
registered ready. This path has 943 - 28 - 470 = 445 ps on ``line_tx`` and
943 - 28 - 380 = 535 ps on ``host_rx``.

NACK-to-reissue latency
~~~~~~~~~~~~~~~~~~~~~~~

From the last beat of a selective NACK at ``line_rx`` to the first beat of the
reissued block at ``line_tx`` takes at most 14 cycles when nothing else competes
for the line. A block already on the line counts as contention.
