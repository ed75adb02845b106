REBUILD-04: make signoff of 0f8e57e in a clean checkout
=======================================================

Stage: ``make signoff`` of commit 0f8e57e in a clean checkout, twelve
threads. Synthesis to placement were kept by their input digests, which
0f8e57e leaves as 93f7ec5 had them when rebuild-02 built them from an empty
``build/``. The clock stage ran again with gate copies of at most 24 flops
on ICGx8DC, and the repair after the tree with the port buffers of 853b0dc.
The clock stage and global route are recorded in
``runs/cts-04-gate-slew.rst``; this record follows the run from detailed
routing on.

The run was stopped three times in post-route round 1's route: twice when
the working session ended, and once by our own script, which was to split
the run after the GDS into the base's sign-off and the ECO side by side, but
matched the GDS line of rebuild-02 earlier in the same log. A stopped round
is started again from its extraction, and round 1's repair wrote the same
figures each time.

Detailed routing and the post-route rounds
------------------------------------------

Detailed routing took 41.5 minutes and ended with no violation. The rounds
after it:

.. list-table::
   :header-rows: 1

   * - round
     - extraction before the round (setup at SS, hold at FF)
     - merged estimate after the repair
     - cells touched, nets touched, wires split
     - route
   * - 1
     - -156.6 ps (-59,372 ps in all), -15.0 ps, 1,141 slew pins
     - +5.9 ps, +1.3 ps, 9 slew pins
     - 3,703, 8,169, 716
     - third try, 10 iterations, 189 violations left
   * - 2
     - -15.6 ps (-148.6 ps in all), -11.4 ps, 6 slew pins
     - +0.8 ps, +0.7 ps, no slew pin
     - 396, 1,077, 37
     - running

Round 2's extraction is much closer than rebuild-02's was after its first
round (-62.5 ps, -5,622 ps in all). Its worst setup paths are again
``u_window_tracker/rotate_unit[*]`` into ``aligned[*]`` (-15.6 ps into
``aligned[509]``), and its worst hold paths run from the receive channel's
data registers into an SRAM of the reassembly buffer (-11.4 ps at
``u_rx_buffer/g_bank[1].u_bank.u_macro``).

Round 1's route stopped twice on a pin without access point, each time in
the router's second iteration, about 23 minutes into the try::

    [ERROR DRT-1231] Pin u_rx_deliver/g_fifo\[1\].entry_data\[219\]$_DFF_P_/SE does not have access point
    ECO route: detailed route stopped: DRT-1231

The second try named ``u_tx_buffer/txr_data[102]``'s D pin. The third try
unrouted the nets of both pins and of the 13 cells around them (32 nets)
beside the touched nets, and ran the 10 iterations that the stage allows in
36 minutes, from 50,942 violations down to 189, which the next round's route
takes up. The two stopped tries cost 46 minutes of the round.

Not yet run
-----------

Rounds 3 and 4, the GDS, the sign-off and our own checks, which the run
reaches in the next working session from round 2's route.
