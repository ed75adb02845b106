Route-04b: one post-route repair round on route-04
==================================================

Stage: one round of the new post-route repair (``flow/post_route.tcl`` and
``flow/eco_route.sh`` of commit 8fe6217) on route-04's routed database (RTL
2486fa5, flow 9d160fc), four threads for the repair and eight for the
route, then GDS (``flow/final.sh``), ``signoff run signoff/walpole_arq.toml
-D variant=r04b --record`` in full and ``make -k own-checks``. The round ran
by hand, not through make, and with ``POST_SETUP_ROUNDS=0``, so the three
setup passes that the stage runs before the surplus hold buffers come out
were skipped; the setup pass after their removal ran. Route-04b is built on
route-04's databases, so it is not the closing run, which must come from one
``make signoff`` of a clean checkout.

Cause
-----

Route-04 missed setup at SS by 38.4 ps on 110 paths, every one from an input
port, and slew on 6 pins. The repair session now shifts the port budgets to
sign-off's own reference register at each corner. On route-04 it found that
register's clock 41.7 ps later at SS and 27.2 ps later at FF than the one
that the session itself had chosen, and read sign-off's own figures::

    port budgets of clk at slow: u_window_tracker/acknowledge_update[503]$_SDFF_PP0_/CLK, +41.7 from u_window_tracker/holdoff_0[101]$_SDFF_PP0_/CLK
    before setup_ps -38.4
    before setup_tns_ps -1688.1
    before hold_ps 6.1
    before slew_pins 6

The earlier rounds had seen these paths with that much more setup and less
hold, and had filled the inputs with hold buffers.

Fix
---

The round gave 9 long nets a buffer beside their driver (repair_design then
added 12 buffers in 18 nets for the new wires' slew and capacitance),
removed the 417 hold buffers on failing setup paths whose hold slack covered
their delay at FF with 4 ps to spare, and ran the setup repair once. The
hold repair then put 10 hold buffers back. On the merged parasitics it left
+8.7 ps of setup, +4.1 ps of hold and no slew or capacitance miss. The
router rerouted the 408 touched nets with no violation left. The block has
163,823 cells (route-04: 164,209).

The input path of route-04's record, ``line_rx_data[84]`` to
``u_rx_checker/beat_low_copy[84]``, on sign-off's parasitics, one corner a
session:

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - route-04b
   * - hold buffers on the path
     - 10
     - 5
   * - setup at SS
     - -38.4 ps
     - +121.7 ps
   * - hold at SS
     - +208.2 ps
     - +82.7 ps
   * - hold at FF
     - +80.7 ps
     - +14.3 ps

Sign-off
--------

``signoff run signoff/walpole_arq.toml -D variant=r04b --record`` with an
empty ``signoff/pending``::

    PASS  slack        42 of 42 items passed, 1571 s
    PASS  electrical   13 of 13 items passed, 1562 s
    PASS  clocks       16 of 16 items passed, 2908 s
    SIGNOFF PASS walpole_arq-r04b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - route-04b
   * - setup at SS (func)
     - -38.4 ps, 110 endpoints, -1,688 ps in all
     - +5.2 ps (``u_rx_deliver/fifo_count[0]`` to a clock gate's enable)
   * - setup at TT and FF
     - pass
     - +118.6 and +170.8 ps
   * - hold at SS and FF
     - +9.1 and +6.1 ps
     - +8.3 and +3.3 ps (``host_rx_tready`` into ``ev_frame_aborted``)
   * - shift mode, setup at SS
     - pass
     - +68.8 ps
   * - slew misses
     - 6 pins, worst 372 ps
     - none
   * - port skew, clock slew
     - 38.3 ps, 30.6 ps
     - 38.3 ps, 30.6 ps
   * - cells, cell area
     - 164,209, 22,135 um2
     - 163,823, 22,110 um2
   * - power at the workload (TT)
     - 189.6 mW
     - 189.5 mW (clock network 22.4 mW)

Our own checks (``make -k own-checks FLOW_VARIANT=r04b``, with the stitch
report of route-04's chains) all passed: scan shift through 16 chains,
four-state reset, R6, the bad-input cases, SLVT share 20.47%, no banned
cell, the kit-update cases, the mutant proofs and the floorplan and scan
check (267 items).

What this does not show
-----------------------

The clock tree and every earlier stage are route-04's, made by the old ECO
rounds, and the round ran by hand with its setup passes skipped. It shows
that the repair closes a routed block once it counts the port budgets as
sign-off does. It is not the closing run of the base.
