Walpole-ARQ interface
=====================

This is what a user of ``walpole_arq`` sees at its ports and registers. The
block format, the control block fields and the protocol rules are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``host_tx_tdata[255:0]``, ``host_tx_tkeep[31:0]``, ``host_tx_tlast``,
       ``host_tx_tvalid``
     - in
     - ``clk``
     - host transmit stream (AXI4-Stream)
   * - ``host_tx_tready``
     - out
     - ``clk``
     -
   * - ``host_rx_tdata[255:0]``, ``host_rx_tkeep[31:0]``, ``host_rx_tlast``,
       ``host_rx_tuser``, ``host_rx_tvalid``
     - out
     - ``clk``
     - host receive stream (AXI4-Stream); ``tuser`` marks an aborted frame
   * - ``host_rx_tready``
     - in
     - ``clk``
     -
   * - ``line_tx_data[255:0]``, ``line_tx_last``, ``line_tx_valid``
     - out
     - ``clk``
     - blocks towards the FEC framer
   * - ``line_tx_ready``
     - in
     - ``clk``
     -
   * - ``line_rx_data[255:0]``, ``line_rx_last``, ``line_rx_valid``
     - in
     - ``clk``
     - blocks from the FEC framer
   * - ``line_rx_ready``
     - out
     - ``clk``
     - high except in reset
   * - ``fade_active``
     - in
     - ``clk``
     - the optical link is in a fade
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - ``pclk``
     - APB (AMBA 4) requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB completer signals
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - test
     - scan shift enable, test mode (reset synchronizers bypassed), chain inputs
   * - ``scan_out[15:0]``
     - out
     - test
     - chain outputs

All stream transfers follow valid/ready: a beat moves on a rising ``clk``
edge where both are high. Once valid is high it stays high, with its data
unchanged, until the beat moves.

Host transmit stream
~~~~~~~~~~~~~~~~~~~~

A frame is a run of beats ending with ``tlast``. ``tkeep`` must be all ones
except on the ``tlast`` beat, where it is contiguous from byte 0. Any beat that
is not full ends the frame at that beat: its bytes up to the first clear
``tkeep`` bit are taken and the frame is closed as if ``tlast`` were set. The
beats that follow up to the real ``tlast`` then form a frame of their own. A
``tlast`` beat with ``tkeep`` all zero closes the frame without adding bytes,
and a frame with no bytes at all is discarded without a block and without
being counted. ``host_tx_tready`` is low while the engine waits for room in
the retransmit buffer and in reset. Once the window is full, the segmenter
still takes in the bytes of up to three blocks before ``host_tx_tready``
falls, and numbers them only when the window has room.

Every 480 bytes of a frame a block ends exactly where a host beat ends. When
that host beat has no ``tlast``, the engine sends the block only once the next
host beat has arrived, because the next beat tells whether the frame ends
there. A host that pauses after such a beat therefore delays the block until it
continues.

Host receive stream
~~~~~~~~~~~~~~~~~~~

Frames leave in sequence order, each exactly as it was given to the far end's
``host_tx``. ``tkeep`` is all ones except on the ``tlast`` beat. When the far
end restarts while a frame is partly delivered, the frame is ended with one
beat that has ``tlast`` and ``tuser`` set and ``tkeep`` all zero, and the host
must drop the whole frame. ``tuser`` is zero on every other beat. After a local
core reset a frame that was partly delivered stays unfinished, and the host
must drop it. A frame that was delivered just before a local core reset, and
whose acknowledge had not reached the far end, is delivered again after the
reset, and the host must accept or drop the repeat. ``host_rx_tdata`` bytes
outside ``tkeep`` are not zeroed and carry no meaning.

Line streams
~~~~~~~~~~~~

Each block is four beats with ``last`` on the fourth. Blocks leave whole,
except that a core reset cuts a block that is under way on ``line_tx``. The far
end counts beats up to the next ``last`` and drops the cut block together with
the block after it. On ``line_rx`` a block whose ``last`` is not on its fourth
beat is dropped, and counting restarts after that ``last``. ``line_rx_ready``
is high except in reset. While ``fade_active`` is high nothing is sent on
``line_tx``, apart from the blocks that were already committed when it rose.
They go out whole, so a block can start on ``line_tx`` up to 7 cycles after
``fade_active`` rises, plus one cycle for each cycle in which
``line_tx_ready`` is low.

After a core reset, and at a restart of the far end, the receive side
resynchronizes on one control block (specification, Restart after a core
reset). A data block whose first beat follows the last beat of that control
block with fewer than two idle cycles on ``line_rx`` is rejected (counter 8).
A data block that follows it after two or more idle cycles is taken as usual.

Reissues
~~~~~~~~

With no loss on the line no block is reissued. Reissues go oldest first. The
times below are in ``clk`` cycles, with TIMEOUT in its register units.

.. list-table::
   :header-rows: 1

   * - cause
     - first beat of the reissue on ``line_tx``
   * - one block reported missing
     - 12 cycles after beat 3 of the reporting control block is at
       ``line_rx``, when nothing else is being sent
   * - several blocks reported missing at once
     - each within 14 cycles of the report, plus 4 cycles for every block
       sent on the line ahead of it
   * - timer, on an otherwise idle line
     - from ``16 * TIMEOUT`` to ``16 * TIMEOUT + 48`` cycles after the last
       send of the block

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Both clocks must run while a reset is asserted. Each reset
must stay asserted for at least 4 ``pclk`` cycles (40 ns). That covers the
two-stage synchronizer of the other domain, through which each side sees the
other's reset, and so lets both sides of a half-done settings or snapshot
handshake return to idle.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the ARQ state and drops the contents of both buffers. The
       settings in force return to their defaults, and the APB side sends every
       register value again once the core leaves reset. When the reset cut a
       frame on ``host_tx`` the segmenter drops the rest of that frame, up to
       and including its last beat, and counts it in counter 1. A reset
       between frames drops nothing. The restart rules of the specification
       bring the far end along. APB accesses to core registers (counters and
       SNAPSHOT) complete with ``apb_pslverr``.
   * - ``presetn`` alone
     - Restores the register defaults and sends them to the core, so that the
       setting in force equals the register once the transfer completes. The
       data path keeps running. The counter registers read zero until the
       next snapshot.
   * - both
     - As a power-up. The segmenter cannot know whether the host is in the
       middle of a frame, so it drops ``host_tx`` beats up to and including
       the first end of frame. The restart epoch starts again.

``rst_n`` forces the four stream handshakes (``host_tx_tready``,
``host_rx_tvalid``, ``line_tx_valid`` and ``line_rx_ready``) low. They come
from registers, so they fall at the first ``clk`` edge after ``rst_n`` falls
(or at the second, when ``rst_n`` falls too close before an edge for the
gate registers to see it). A transfer at that edge still completes on both
sides, and none completes after it. While both resets are low the four
handshakes are held low at once, without waiting for a ``clk`` edge. At
power-up both resets must therefore be asserted together before the first
``clk`` edge, and no transfer completes at any edge until the units have
left reset. In operation they also fall at once when ``presetn`` falls
before the first ``clk`` edge after ``rst_n`` falls, so the host or far end
and the engine can then disagree on a transfer at the next edge. A system that resets both domains while its host or
far end keeps running should lower ``rst_n`` at least one ``clk`` cycle
before ``presetn``. ``presetn`` forces ``apb_pready`` low at
once, through the asynchronously asserted reset. After
``rst_n`` is released, ``host_tx_tready`` and ``line_rx_ready`` stay low
for at least the first four whole ``clk`` cycles, until the units behind them
have left reset.
After ``presetn`` is released, ``apb_pready`` stays low for at least the first
two whole ``pclk`` cycles.

Registers
---------

Registers are 32 bits at word addresses, and ``apb_paddr[1:0]`` is ignored.
An access to an unmapped address, a write to a read-only register and a write
of a value out of range complete with ``apb_pslverr`` and change nothing. Bits
not listed read as zero. ``apb_pstrb[1:0]`` select the bytes written into the
16-bit settings, and the range check applies to the merged value.
``apb_pwdata[31:16]`` and ``apb_pstrb[3:2]`` are ignored. A settings write with
``apb_pstrb`` all zero changes no bit but still makes a full transfer to the
core.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - RO
     - 0x57415251
     - block identifier
   * - 0x004
     - PARAMS
     - RO
     - ``WINDOW_BLOCKS``
     - [15:0] window depth built in
   * - 0x010
     - WINDOW
     - RW
     - ``WINDOW_BLOCKS``
     - [15:0] blocks that the transmit window may hold, 1 to
       ``WINDOW_BLOCKS``
   * - 0x014
     - TIMEOUT
     - RW
     - 256
     - [15:0] reissue timeout in units of 16 cycles, 1 or more
   * - 0x018
     - HOLDOFF
     - RW
     - 144
     - [15:0] NACK hold-off after a reissue, in units of 16 cycles, 2 or more
   * - 0x01C
     - ACK_INTERVAL
     - RW
     - 64
     - [15:0] acknowledge interval: a control block is due this many slots
       after the last one, 1 or more (at most one goes per build of N + 5
       cycles, N being ``WINDOW_BLOCKS/64``)
   * - 0x020
     - STATUS
     - RO
     - 0
     - [0] core in reset, [1] settings transfer in progress or pending
   * - 0x024
     - SNAPSHOT
     - WO
     -
     - any write copies every counter into the counter registers, whatever
       its data and strobes, and a read returns 0
   * - 0x040 + 4n
     - COUNTER n
     - RO
     - 0
     - counter ``n`` as of the last snapshot

A write to WINDOW, TIMEOUT, HOLDOFF or ACK_INTERVAL updates the register and
then waits (``apb_pready`` low) until the new settings have been taken over by
the core, so the setting is in force when the access completes. During a core
reset such a write completes at once and the value is sent when the core leaves
reset. A write that arrives while a resend after a reset is in flight waits for
it and then starts its own transfer. A write to SNAPSHOT waits until the
counters have been captured. Reads of counters return the captured values. They
read zero until the first snapshot after either reset.

STATUS bit 0 is the core reset as seen from ``pclk``. Bit 1 is set while a
settings transfer is in flight and while the resend of every register after a
reset is still due, so STATUS reads 0x3 during a core reset. A read of
SNAPSHOT returns 0 without an error, except during a core reset, when every
access to SNAPSHOT or a counter completes with ``apb_pslverr``.

``apb_penable`` is not used. A transfer starts on the first ``pclk`` edge that
sees ``apb_psel`` high and is answered no earlier than the second access cycle.
The requester must therefore keep to the APB protocol, with ``apb_psel`` and the
address, direction and data stable until ``apb_pready``. The access times below
count ``pclk`` cycles from the setup phase up to and including the cycle with
``apb_pready`` high.

.. list-table::
   :header-rows: 1

   * - access
     - ``pclk`` cycles
   * - any read
     - 3 (one wait state)
   * - access that is refused with ``apb_pslverr``, such as a write of a value
       out of range
     - 3
   * - settings write, no transfer in flight
     - 6
   * - settings write during a core reset
     - 3
   * - SNAPSHOT write
     - 7
   * - SNAPSHOT write whose wait is ended by a core reset (``apb_pslverr``)
     - 4 to 7
   * - access whose setup phase is the first ``pclk`` cycle after ``presetn``
       is released
     - 4 for a read, a refused access or a settings write during a core reset,
       8 for a SNAPSHOT write, 12 for any other settings write, which waits
       for the resend of every register
   * - resend of every register after a reset
     - done within 9 after the release

Counters are 32 bits and wrap. Each counts events in ``clk`` a few cycles after
the event. Data and control blocks are counted when they are committed to
``line_tx``.

.. list-table::
   :header-rows: 1

   * - n
     - counter
   * - 0
     - frames accepted on ``host_tx``, counted when the last beat is taken in
   * - 1
     - frames or frame tails dropped on ``host_tx`` after a reset, counted
       when the last dropped beat is taken in
   * - 2
     - data blocks sent for the first time
   * - 3
     - data blocks reissued, for any cause
   * - 4
     - control blocks sent
   * - 5
     - timer expiries that marked a block pending (a block already pending or
       acknowledged is not counted)
   * - 6
     - data blocks accepted on ``line_rx``
   * - 7
     - blocks with a CRC error or a misplaced ``last``, once per block
   * - 8
     - good data blocks rejected (byte count 0 or above 120, duplicate,
       outside the window, or before the first control block after a reset)
   * - 9
     - good control blocks received
   * - 10
     - frames delivered on ``host_rx``, counted at the handshake of the
       ``tlast`` beat
   * - 11
     - frames aborted on ``host_rx``, counted at the handshake of the aborted
       beat
   * - 12
     - far-end restarts

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a NACK and an acknowledge for the same block in one control block
     - cannot happen: each block has one bit
   * - a NACK for a block that is already acknowledged
     - ignored
   * - an acknowledge landing while the oldest-pending scan runs
     - the last scan stage rechecks the candidate and drops it; the slot then
       goes to the next candidate in the order of the specification
   * - an acknowledge landing in the decision cycle itself
     - too late for the recheck; the block is sent once more and the far end
       drops it
   * - a reissue and a new block due in one slot
     - the reissue goes first
   * - a control block due together with a pending block
     - the control block goes first, unless it became due in the decision
       cycle itself, when the data block already chosen goes first and the
       control block next
   * - a NACK landing in the cycle that the arbiter takes the same block, or
       in the next cycle
     - the take wins and the NACK is dropped
   * - a segmenter write and a buffer read on one bank
     - the read wins and the write waits
   * - a line write and a deliver read on one receive bank
     - the line write wins and the read waits
   * - an APB write while a settings transfer is in flight
     - the write waits, then starts its own transfer
   * - an APB access to a counter during a core reset
     - ``apb_pslverr``
   * - a timer expiry for a block already pending
     - no change
