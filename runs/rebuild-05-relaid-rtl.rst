REBUILD-05: the RTL of 212ddd4 laid out again from an empty build/
====================================================================

Stage: ``make final`` of commit 212ddd4 in a clean checkout, from an empty
``build/``, twelve threads. The flow, the constraints, the outline and the
pin order are those of the closing run rebuild-04; only the RTL differs.

Why the design is laid out again
--------------------------------

Bench runs of the frozen RTL (2486fa5) showed five defects in the control
blocks and the stream handshakes (design review, R22 to R26). The ports of
the receive tracker, the control builder, the slot arbiter and the window
tracker changed with their fixes, so the netlist is a new one and the
base's database could not carry it as an ECO. The changes, and the review
of them that added R27 and R28, went in as effdb6a and 212ddd4. A first
start of this run on effdb6a was stopped in its clock stage when 212ddd4
came in.

The new tests run in the bench runs ``frames`` (``restart_clear``),
``loss`` (``ctl_stale``), ``window`` (``echo_loss``) and ``idle``
(``credit_loss`` and the periodic control block), and ``make
handshake-check`` covers the port gates. Each fails on the frozen RTL and
passes on 212ddd4. One run of the frozen RTL with the new bench::

    +test=frames +seed=2: BENCH FAIL 3 errors
    ERROR ... restart_clear 152: ACK_INTERVAL 152: the first control block without the restart flag started on line_tx 622 cycles after the block that cleared the flag reached line_rx (cycle 13158), bound 33
    +test=loss +seed=3: BENCH FAIL 92 errors
    ERROR ... ctl_stale: gap during a line_tx stall, k 13: no control block reported block 2153 missing within 86 cycles of the rise of line_tx_ready (cycle 21093)
    +test=window +seed=10: BENCH FAIL 2 errors
    ERROR ... echo_loss: idle, ACK_INTERVAL 24: the far end is still in restart 259 cycles after the loss of the only control block with echo 2
    +test=idle +seed=12: BENCH FAIL 4 errors
    ERROR ... credit_loss: drain: the far end still holds limit 840 323 cycles after the line delivers again (cycle 9221), new limit 1352 expected within 322

On the frozen RTL the ``loss`` run reaches its watchdog in the stall cases
and the age check, before its far-end restarts in traffic, so those cases
were seen to pass on 212ddd4 but not seen to fail on the frozen RTL.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
     - rebuild-04 (RTL 2486fa5)
   * - synthesis
     - 3.8
     - 124,172 cells, 19,028 flops, 41 clock gates
     - 124,652 cells
   * - floorplan
     - 0.3
     - 288.36 by 432.54 um, 51.90%
     - the same outline
   * - global placement, placement
     - 6.3, 11.3
     - -50.0 ps at SS on ``control_done`` into ``inflight[437]`` (far-end
       restart and fade marks over the window), 129,816 cells
     - 130,252 cells
   * - clock tree, repair after the tree
     - 22.5, 11.0
     - -21.6 ps at SS, hold +4.0 ps at FF, 141,765 cells
     -
   * - global route
     - 24.7
     - -46.1 ps (-3,211 ps in all) at SS on ``rotate_unit[0]`` into
       ``aligned[356]``, hold -21.1 ps at FF, no overflow
     - -64.1 ps (-4,677), hold -11.7 ps at FF
   * - detailed route
     - 52.1
     - 9 violations left after its last iteration
     - 0 violations
   * - post-route rounds 1 to 4
     - 42.1 for round 4 after the stop
     - extraction before each round: -135.9, -38.9, +2.1 and +9.3 ps at SS,
       hold -49.5, -22.5, -5.8 and +0.6 ps at FF; round 1 fixed 1,061 slew
       pins and touched 2,541 cells, round 4 touched 4; routes left 66, 4, 0
       and 0 violations; 143,216 cells, 20,738.7 um2, 54.95%
     - extraction before rounds 1 to 4: -156.6, -15.6, -27.8 and -8.9 ps

The placed worst path is not the one that the new RTL touched: it runs from
the window tracker's registered control verdict through the far-end restart
and fade marks to all 512 slots, the same structure as in the frozen RTL,
and the repair after the tree brings it in. From global route on the worst
paths are again the rotator selects of the window tracker, as in
rebuild-04.

What this run does not show yet
-------------------------------

The run was stopped once by the end of a session in the route of round 4,
and ``make final`` went on from there: rounds 1 to 3 were kept by their
input digests and round 4 ran again. The long cleanup route, the final
stage, the sign-off of the new base, its record in ``runs/signoff.csv``
(which still holds rebuild-04's figures, so ``record`` fails until a
``--record`` run of the new database), the ECO on it and the hand-off views
are still to come. The figures above are the flow's own timing on its own
extraction, not sign-off's.
