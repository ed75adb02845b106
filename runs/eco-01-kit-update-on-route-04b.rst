ECO-01: the kit-update ECO on route-04b
=======================================

Stage: the ECO of commit bc5ef76 (``make eco ECO_START_VARIANT=r04b``) on
route-04b, the best routed base, which passed sign-off as
``walpole_arq-r04b``. The first round's routing was stopped once by the
kernel for memory, beside a detailed route of another run, so rounds 1 to 3
ran by hand with the stage's own scripts and settings (``flow/eco_route.sh``
for round 1's route, then ``flow/post_route.sh``'s loop from round 2), on
eight threads. The database after each round's route was made final by
``flow/final.sh`` and signed off with
``signoff run signoff/walpole_arq.toml -D variant=eco -D eco_start=r04b
--record``; ``make eco-own-checks ECO_START_VARIANT=r04b`` ran our own
checks beside it.

What the update costs
---------------------

Route-04b has no banned cell, so the first round swapped none and the ECO
is a timing repair on the update's RC. The round's first extraction read
the what-if's figures of whatif-03 (-25.8 ps of setup at SS, -1,188 ps in
all, hold +2.6 ps) and no slew miss, but 203 nets over 85% of the slew limit
under the raised capacitance, which got a buffer beside their driver.

.. list-table::
   :header-rows: 1

   * - round
     - extraction before the round
     - merged estimate after the repair
     - cells touched, nets routed again
   * - 1
     - setup -25.8 ps (-1,188.2 ps in all), hold +2.6 ps, 0 slew pins
     - setup +4.2 ps, hold +4.4 ps
     - 320, 699
   * - 2
     - setup -9.7 ps (-29.6 ps in all), hold +2.4 ps, 10 slew pins
     - setup +7.4 ps, hold +4.7 ps
     - 70, 172
   * - 3
     - setup -5.8 ps (-13.0 ps in all), hold +4.6 ps, 15 slew pins
     - setup +4.8 ps, hold +4.6 ps
     - 20, 60

Every route ended with no router violation. Each round's extraction read
what sign-off then read on the same database: sign-off of round 2's route
gave ``setup/func/SS: -0.005773 ns``, the round's -5.8 ps, on
``u_rx_deliver/fifo_count[0]`` into a clock gate copy's enable (3 endpoints,
-13 ps in all), and 13 to 15 pins over the 320 ps slew limit at
``u_rx_checker`` (worst 372 ps), the round's 15 pins.

Sign-off of round 2's database
------------------------------

Round 2's sign-off was stopped by the kernel for memory in its routing
check, beside round 3's detailed route, so routing, goals and record have no
verdict on it. Apart from slack and electrical, every other check passed,
among them frozen (logic, pins, pin order and outline against route-04b),
equiv, gatesim, lvs, drc, grid, ir and power. Our own checks all passed on
it: no banned cell of 164,112 standard cells, an SLVT share of 20.48%, the
SRAMs, the 1,502 reserved M7 blockages, the M7 track grid and the die equal
to route-04b's with no M7 wire beside a reserved track (``make eco-frozen``),
the scan shift through all 16 chains, the four-state and R6 reset runs, the
floorplan and scan check and every bad-input case.

Sign-off of round 3's database
------------------------------

Round 3's repair took the slew misses out (4 wires buffered), and the final
database (164,116 standard cells against route-04b's 163,823) failed only on
setup::

    FAIL  slack        41 of 42 items passed, 1227 s
          fail setup/func/SS: -0.011059 ns (at least 0), u_rx_deliver/fifo_count[0]$_SDFF_PP0_/QN
          to u_rx_deliver/g_fifo[1].u_gate.u_icg_split1/ENA; 4 of 42897 endpoints miss, by 0.03336 ns in all
    PASS  electrical   13 of 13 items passed, 1210 s
    PASS  frozen       4 of 4 items passed, 421 s

The failing path is route-04b's own worst path (+5.2 ps there): the count
flop of the deliver unit's FIFO drives its select through six levels of
buffers into the enable of a clock gate copy whose clock pin sees the edge
at 551 ps at SS, 240 ps before the launching flop's (792 ps). The round's
repair read +4.8 ps on its merged estimate, and the route of its 60 nets
came out 16 ps slower. The cause is the gate copy's early clock, the same
that route-05 showed on the transmit queue's gates, so its fix belongs in
the base's clock stage (cts-02), not in more ECO rounds. The miss is listed
in ``signoff/pending`` under ``walpole_arq-eco``.

Our own checks passed again on round 3's database (no banned cell, an SLVT
share of 20.49%, ``make eco-frozen`` and the rest, ``EXIT=0``).

The verdict was ``SIGNOFF FAIL walpole_arq-eco (not signed off): 28 passed;
failed: slack``, with routing, ir, power and goals among the passes. The
frozen check counted the change against route-04b:

.. list-table::
   :header-rows: 1

   * - figure
     - route-04b
     - eco-01
   * - cells added, removed, resized, moved
     -
     - 293, 0, 114, 11 (0.26% of the base's cells, goal at most 5%)
   * - nets routed again
     -
     - 999
   * - setup at SS, hold at FF (sign-off)
     - +5.2 ps, +3.3 ps (on the kit as installed)
     - -11.1 ps, +4.1 ps (on the update)
   * - setup at TT
     - +118.6 ps
     - +110.3 ps
   * - power at the workload, of which clock
     - 189.5 mW, 22.4 mW
     - 191.1 mW, 22.7 mW
   * - static IR drop
     - 1.66% (route-04)
     - 1.70%

The run wrote its figures to ``runs/signoff.csv``.

Views
-----

The views stage ran alone on eco-01's final database with the ECO's
extraction rules (``make views FLOW_VARIANT=eco FLOW_BUILD=build/eco
FLOW_UPSTREAM= RCX_RULES=build/kit_update/rcx_patterns.rules
FLOW_THREADS=2``, with the views script committed with this section), because ``make eco-views`` would
first run the ECO again, whose rounds were run by hand here. It wrote in
7.0 minutes the GDS, LEF, netlist, the SDC of both modes, and a Liberty model
and SPEF for each of SS, TT and FF, the models timed from the functional
constraints without their driving cell and load.

Not run: the ECO on a closing base (there is none yet), and a fourth round.
