Design review
=============

The plan was read against the Walpole-ARQ requirements by working concrete
cases through it: ordinary operation, limits with errors and mode changes, and
the budgets. Each row below is a case that broke the plan, the fix that went
into the specification, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument. A row stays open until its test passes on
the current RTL; the state of each is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - An 8-byte header with the CRC in beat 3 leaves 116 payload bytes, and
       the block offsets then cycle through eight values at 32-bit grain. A
       4-way 64-bit rotator puts the second block of any frame over 116 bytes
       4 bytes off.
     - 4-byte header and 120 payload bytes (bytes 4 to 123). Frame byte ``f``
       lands at ``(f mod 32 + 4 + 8b) mod 32``, a fixed 32-bit offset and a
       4-way 64-bit rotation.
     - ``frames``: 1 to 600 bytes and 119, 120, 121, 240, 241, 1500 and 9600
       bytes in both directions against the far-end model; the reference model
       tests check the formula for every offset.
   * - R2
     - serious
     - With ``host_rx_tready`` low the receiver fills every slot from the
       delivery pointer, but its bitmap is relative to ``ack``, so bits for
       ``ack + 511`` land on undelivered slots and report blocks that were
       never stored. The far end never resends them and its window stalls.
     - Control blocks carry a credit limit (delivery pointer plus
       ``WINDOW_BLOCKS``), bits at or above ``count`` are zero, and an ``ack``
       outside ``base`` to ``send`` is ignored.
     - ``backpressure``: ``host_rx_tready`` low for two round trips under full
       far-end load, then released.
   * - R3
     - serious
     - With a round trip of about 265 slots and an acknowledge every 64, a
       lost block is reported four or five times before its reissue lands,
       and each report sets it pending again. A burst of 100 losses freezes
       new data for about 360 slots.
     - Reissue hold-off with two alternating bitmaps, an APB setting of about
       one round trip. The timer stays the last resort.
     - ``loss``: one loss, then a burst of 100; each lost block is sent
       exactly twice unless its reissue is lost.
   * - R4
     - serious
     - The latency budget left out the ``line_rx`` input register and the
       wait for the scan's 4-cycle phase, giving 15 cycles against the limit
       of 14.
     - Every port registered, control fields in beats 0 to 2 aligned before
       beat 3, an idle scan starts after a pending update. Budget 12 in the
       worst phase.
     - ``latency``: a NACK in each of the four scan phases on an idle line,
       with an assertion that fails above 14 cycles.
   * - R5
     - minor
     - "Count of sequence numbers seen beyond ``ack``" reads either as blocks
       seen or as a span. With ``ack`` 100 and only 101 and 105 received, one
       reading NACKs only 100.
     - ``count`` is highest received minus ``ack`` plus 1, or 0.
     - ``loss``: directed case with exactly that gap pattern.
   * - R6
     - serious
     - Yosys ``clockgate`` moves a synchronously reset flop with an enable onto
       a gated clock and drops the reset's priority, so a stale pending bit
       survives a core reset and resends an old block.
     - Clock gates only through ``arq_clock_gate`` in the RTL, with the reset
       ORed into each enable. Synthesis runs no automatic clock gating.
     - ``reset_core`` on the final netlist (sign-off gatesim); ``make gate-r6``,
       a core reset in mid-traffic with the pending-bitmap gate idle, on the
       final netlist; ``make gate-reset``, four-state, on RTL and netlist.
   * - R7
     - serious
     - A core reset at one end restarts its sequence numbers at 0 while the
       far end expects, say, 40,000, and the link never recovers.
     - Restart flag and ``tx_base`` in every control block; see R14 to R17
       for the rules that made this work.
     - ``reset_core`` and ``restart`` with a far end that follows the same
       rules; the protocol model includes a one-sided reset.
   * - R8
     - serious
     - A core reset in mid-frame turns the rest of a host frame into a new
       frame, leaves a frame unfinished on ``host_rx``, gives the framer a
       short block, and lets ``host_tx_tready`` accept a beat at the first edge
       of reset.
     - Valid and ready outputs gated by the asynchronously asserted reset
       synchronizer; the segmenter drops beats up to the next ``tlast``; the
       checker drops a block whose ``last`` is not on its fourth beat; the
       host's duty to drop an unfinished frame is in the interface
       specification.
     - ``reset_core``: ``rst_n`` asserted alone at every beat position of each
       stream.
   * - R9
     - moderate
     - After an APB reset alone a read of WINDOW returns the default while the
       core still runs on the old value; after a core reset alone the core's
       copies were cleared silently or never reset.
     - Core copies reset to defaults with ``rst_n``; the APB side resends
       every setting when the core leaves reset, and an APB reset pushes the
       defaults.
     - ``reset_apb``: non-default settings, each reset alone, read back, and
       the limit in force checked.
   * - R10
     - moderate
     - With the window empty the timer reads a stale descriptor at ``base``
       and resends an old block forever.
     - The timer acts only while the window holds a sent block.
     - ``idle``: ten timeouts with everything acknowledged and no
       ``line_tx_valid``; ``make gate-reset``, four-state, after reset.
   * - R11
     - moderate
     - ``clockgate`` ties the ICG's test enable low, so in shift the gated
       flops clock only when their enable happens to be high.
     - Explicit ICGs with the test enable on ``scan_en``.
     - ``make gate-scan``, a shift through all 16 chains of the final
       netlist; the floorplan and scan check finds no clock gate with a tied
       test enable.
   * - R12
     - moderate
     - At 448 blocks there are 7 banks and at 576 there are 9 banks and 3
       descriptor macros a direction, which do not fit two rows of four.
     - The RTL is parameterized and checked at every depth; the floorplan is
       drawn for the depth that is chosen.
     - ``make depth-test`` at 384, 448, 512 and 576; the floorplan check at
       the chosen depth.
   * - R13
     - moderate
     - The unit table totals 55,000 cells before the back end adds hold
       buffers on about 1,350 SRAM input nets, shift hold buffers, write-data
       drivers and the clock tree, so placement may reach 64,000 to 68,000.
     - Channels keep room for hold buffers; the first synthesis and placement
       set the depth.
     - Cell counts at the first synthesis and placement in the run table.

Second review
-------------

These cases were found later by reading the plan and the requirements. Each
held for the plan, and each fix is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R14
     - serious
     - Engine A has sent up to 4999 and B expects 5000. A alone is reset for
       less than a round trip. A control block that B sent before it saw the
       reset reaches A first, so A clears its restart flag before B has seen
       it. B then drops A's new blocks 0, 1, 2 as outside its window, and A
       ignores B's ack of 5000, so block 0 is resent forever.
     - Every control block carries the sender's restart epoch and echoes the
       far end's. The restart flag stays set, and no data is sent, until a
       block echoes the new epoch; meanwhile only the restart fields of
       received control blocks are used.
     - ``restart`` (stale control block after a one-sided reset); protocol
       model.
   * - R15
     - serious
     - B has 5001 to 5010 acknowledged selectively by A when A alone is reset.
       A now expects 5000 and B resends only 5000, so A waits for 5001 for
       ever: acknowledged blocks are never resent by NACK, timer or fade.
     - On a new far-end restart the transmitter clears every acknowledged
       and hold-off bit and marks every sent block that it holds pending.
     - ``restart`` (selective acknowledges before the far end's reset).
   * - R16
     - serious
     - A far-end reset in the middle of a frame that is partly delivered
       joins its start to the next frame on ``host_rx``, and the host cannot
       tell.
     - New port ``host_rx_tuser``: the frame is ended with one aborted beat
       (``tlast`` and ``tuser`` set, ``tkeep`` zero) before the next frame.
     - ``restart`` (far-end reset during a frame on ``host_rx``).
   * - R17
     - serious
     - After its own reset a receiver adopts the far end's ``tx_base``, which
       can be in the middle of a frame, and delivers the tail as a whole frame
       with wrongly rotated bytes.
     - After taking a new expected sequence number the receiver frees blocks
       without delivering them until one with the start-of-frame flag.
     - ``restart`` (receiver reset while its host stalls in mid-frame).
   * - R18
     - serious
     - An output stream whose ready input goes straight into a flop is seen a
       cycle late, when the output flops have already loaded their next
       value, so no logic can keep valid/ready; a bench that holds ready high
       passes anyway.
     - ``line_tx_ready`` and ``host_rx_tready`` drive the load enable of their
       output registers directly (on the line side the enable of the output
       register's clock gate), with a skid register behind; the paths have
       445 ps and 535 ps.
     - ``backpressure`` with random ready on both output streams; the port
       budgets in sign-off timing.

Found by the models and the bench
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R20
     - serious
     - After its own core reset a receiver took ``tx_base`` from the first good
       control block. A block built before the far end saw the reset can carry
       a ``tx_base`` that later acknowledges move past, or one below a frame
       already delivered, so the receiver either waits for a block that the
       far end no longer holds or delivers a frame twice. The protocol model
       found the second case and the bench the first.
     - The receiver takes ``tx_base`` only from the control block that echoes
       its new epoch, the block that clears its restart flag.
     - protocol model (no error in 10.4 million states); ``reset_core`` with
       random reset times
   * - R21
     - moderate
     - After every core reset the segmenter dropped ``host_tx`` beats up to the
       next ``tlast``, so a reset that fell between frames lost a whole frame,
       and so did every power-up.
     - The segmenter keeps, on flops that only the power-on reset clears,
       whether the host was in a frame, and drops the rest of a frame only when
       the reset cut one. After power-up the first frame end is still awaited.
     - ``reset_core``

Control-block rules
-------------------

Bench runs of the first layout's RTL showed the first five rows. The rules
that fixed them were then reviewed in the same way as the plan, by working
loss, reset and load cases through them, which gave the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R22
     - serious
     - A 4-bit receive version cleared the NACK and acknowledge requests when
       a committed control block's snapshot was 16 changes old. Under load the
       held block was 30 to 40 cycles old, so gap reports, credit updates and
       the echo of a far-end restart were dropped, and a far end in restart
       never left it.
     - A NACK request stays until a block snapshotted after the gap is
       committed. Builds run back to back and a build that finishes while the
       held block is sent is dropped, so a committed block is N + 5 to
       2(N + 5) cycles old.
     - ``loss``: a gap while ``line_tx`` is stalled with 12 to 33 blocks
       behind it, 2% loss both ways with every gap reported in time and the
       age of every committed block checked, and far-end restarts in
       traffic; the control builder's unit bench (``make unit_cb``) for the
       NACK request rules
   * - R23
     - serious
     - After the restart flag cleared, the held block built before the clear
       went out with the flag, and the first block without it waited an
       acknowledge interval, so the far end held no credit for that long.
     - The clear restarts the build, and the first block after it is one
       whose restart fields are current.
     - ``frames``: the first block without the flag after a core reset, at
       ACK_INTERVAL 74, 152 and 260; ``make depth-test`` at each depth
   * - R24
     - serious
     - When the one block that echoed a far end's new epoch was lost, the far
       end repeated its restart block but nothing made a control block due,
       so it never left restart.
     - A good restart block from the far end makes a block with the current
       restart fields due at once.
     - ``window``: the one block that echoes the far end's new epoch is lost,
       on an idle and on a loaded link
   * - R25
     - serious
     - A credit update lost on the line was never sent again once the receive
       state stopped changing, and a far end with no credit and nothing
       unacknowledged waited for good.
     - A control block is due every acknowledge interval whatever the
       receive state, so an idle link carries one per interval each way.
     - ``idle``: a control block every acknowledge interval on an idle link,
       credit updates lost while the host drains a full window, and the
       first credit after a core reset lost
   * - R26
     - moderate
     - The stream handshakes were gated straight by the asynchronously
       asserted reset, so a core reset close to a clk edge could reach the
       host's capture flop and the segmenter on different sides of the edge.
       The far end then received a frame without its first beat, or the host's
       next frame was dropped.
     - Each handshake is gated by a register, so it changes only at a clk
       edge, and the segmenter's frame record takes the same handshake.
     - ``make handshake-check``
   * - R27
     - serious
     - The build that the clear of the restart flag started sampled the
       receive state in the resync cycle, before the published ack took the
       far end's ``tx_base``. With the far end's window across the sequence
       wrap, the first block without the flag acknowledged blocks that were
       never delivered.
     - The build restarts one cycle after a change of the restart fields,
       once the receive units hold their resync.
     - the control builder's unit bench (``make unit_cb``): the first block
       after a change of the restart fields carries the receive state of
       the cycle after the change
   * - R28
     - moderate
     - With a new gap in every build (one block in three lost), no held block
       was ever snapshotted after every gap, so NACKs waited for the
       acknowledge interval.
     - A NACK goes with any held block that was snapshotted while a request
       was pending.
     - the control builder's unit bench (``make unit_cb``): a held block
       snapshotted before a new gap still goes as a NACK, and the request
       stays until a block snapshotted after the last gap is sent;
       ``loss`` at 2% loss

Open weakness
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - reason for no fix
     - test or run
   * - R19
     - moderate
     - The restart epoch starts again when both resets of an engine are
       asserted together. A control block in flight from before such a reset
       can then carry an echo equal to the new epoch and clear the restart
       flag early, which brings back the hang of R14.
     - Nothing in the block survives a reset of both domains, so the epoch
       cannot differ from every earlier one without an outside source. A full
       reset of one end while the other runs should be followed by a core
       reset of the other end, which the integration notes ask for.
     - not covered by a test
   * - R29
     - moderate
     - Acknowledges travel only at the acknowledge interval. After a single
       loss at the default interval, the acknowledge that passes the reissued
       block reaches the sender about 600 slots after the loss, beyond the
       512-block window, so new data stops for about 100 slots. At large
       intervals the window limits throughput even without loss.
     - A control block when the ack passes a reported gap, and a bound on
       ACK_INTERVAL, are protocol changes beyond the fixes above.
     - not covered by a test
   * - R30
     - moderate
     - Blocks lost at the end of a burst with nothing sent after them are not
       NACKed, and the timer reissues them one per timeout. After a far-end
       restart the reissues can reach the far end before our echo, while its
       flag is still set, and are dropped there with their hold-off armed.
     - Needs a change of the timer or of the restart marking, beyond the
       fixes above.
     - not covered by a test
   * - R31
     - minor
     - A core reset in mid-block cuts the block on ``line_tx``, and the far
       end drops the block after it too, which is our first restart block, so
       the restart waits one acknowledge interval.
     - The periodic control block recovers it.
     - not covered by a test
   * - R32
     - serious
     - The registers that gate the four stream handshakes (R26) have no
       reset and close only at the first ``clk`` edge with ``rst_n`` low.
       From an unknown power-up state a handshake can be high at that edge
       while the logic behind it is in reset, so a one-beat block leaves on
       ``line_tx`` or a beat with ``tlast`` reaches ``host_rx``.
     - Each handshake is also gated by a power-on synchronizer of
       ``rst_n | presetn``, which clears at once while both resets are low
       and is left alone by either reset in operation. The interface asks
       for both resets together at power-up.
     - ``make powerup-test`` runs the idle bench run from all ones and from
       eight random starts and checks every handshake at each edge with both
       resets low; on 212ddd4 six of the nine starts fail at cycle 0.
       sign-off's gate-level runs fail the same way on rebuild-05
