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

Cleanup route, final stage and sign-off
---------------------------------------

The long cleanup route (64.4 minutes) read +9.6 ps at SS before its repair
and left 0 router violations. The final stage and the GDS took 22.8
minutes. ``signoff run signoff/walpole_arq.toml --record`` of the final
database, at a894fa8 in the clean checkout (no lock beside it, so ``lock``
was not applicable), gave::

    FAIL  gatesim      0 of 24 items passed
          synth/test=workload,seed=1: fails from seed2, ones: ERROR t=471 cycle 0 line_tx block of 1 beats
          final/test=workload,seed=1: fails from seed1, seed3, ones: ERROR host_rx t=471 tkeep a239246e on tlast
    FAIL  clocks       13 of 16 items passed
          port_skew/func/SS/clk: 0.099149 ns (at most 0.04715), u_counters/count[289]$_SDFFE_PP0P_/CLK at 0.6403, mean 0.5412; 9 of 1584 port registers over
    SIGNOFF FAIL walpole_arq-base (not signed off): 25 passed; failed: gatesim, clocks

Every other check passed. Setup is +12.0 ps at SS (``rotate_unit[2]`` into
``aligned[370]``), hold +0.6 ps at FF, 0 router violations, 0 slew or
capacitance pins over, static drop 1.73% on VDD and 1.71% on VSS, power
183.8 mW at TT on the workload. The record's figures went into
``runs/signoff.csv``.

The gate-level failure is a design fault of the registered port gates.
The ``port_open`` registers that gate the four stream handshakes have no
reset, so they close only at the first ``clk`` edge with ``rst_n`` low. A
netlist whose flops power up at 1, or at random, then shows a handshake
high at the first edge after power-up while the logic behind it is in
reset: a one-beat block on ``line_tx`` and a beat with ``tlast`` on
``host_rx``. The RTL simulation starts its flops at 0 and the handshake
check traces only structure, so neither showed it. It needs an RTL change
and a new layout.

The port skew failure is 9 registers that sign-off counts as port
registers and the clock stage did not balance, ``u_counters/count[289]``
the worst at 99 ps from the mean. Rebuild-04 passed this check at 35.4 ps;
the cause has not been found yet. Both failures are listed in
``signoff/pending``.

.. image:: rebuild-05-layout.png
   :width: 240

What this run does not show yet
-------------------------------

The run was stopped once by the end of a session in the route of round 4,
and ``make final`` went on from there: rounds 1 to 3 were kept by their
input digests and round 4 ran again. Our own checks on the final database
and netlist (scan shift, four-state reset, R6 core reset, SLVT share,
banned cells, floorplan and scan check) have not run on it. The ECO on it
was started and stopped in its post-route rounds. Its sign-off and the
hand-off views are still to come.
