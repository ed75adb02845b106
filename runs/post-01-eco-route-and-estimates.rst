POST-01: the post-route rounds' route and their estimates of changed nets
=========================================================================

Stage: the post-route repair (``flow/post_route.sh``, ``post_route.tcl``,
``eco_route.sh``, ``eco_route.tcl``) of commit 93f7ec5, read on the
databases of rebuild-02 (the clean run of that commit), twelve threads.
The trials ran 93f7ec5's repair script and the changed route scripts that
this record comes with by hand on copies of rebuild-02's round databases,
outside ``make``; rebuild-02 itself was stopped in its second round's
route.

Route of the touched nets
-------------------------

In rebuild-02, both tries of round 1's route stopped in the router's second
iteration on ``u_window_tracker/acknowledge_update\[9\]$_SDFF_PP0_/SI``
(DRT-1231, a pin without access point), and both tries of round 2's route
stopped a fifth into the first iteration on
``u_window_tracker/u_pending_gate.u_icg_split24/CLK``. Neither cell was
moved or resized by its round's repair, and within a row and a micron of the
clock gate only the fill had been taken out. The Tcl error that ``detailed_route`` raises holds
only the code "DRT-1231", so the script, which looked for names in it,
found none, ran the same second try, and then routed every signal net
again (round 1: 144,015 nets, 10 iterations, 49 violations left).

What was read:

- Detailed routing's database before fill, read again and routed with
  nothing changed: 0 violations through the whole first iteration (6.4
  min). The router keeps and checks the wires that it reads; the stop comes
  once it rips up the kept wires of such a pin's net.
- ``pin_access`` on round 2's repaired database left the clock gate's
  preferred access points where they were, and its clock net's wire ends on
  that access point, so the stop is not a moved access point.
- Round 1's full re-route against detailed routing's extraction: 5,559 of
  the 144,104 nets that round 1 did not touch changed by more than 0.5 fF,
  768 by more than 2 fF and 96 by more than 5 fF (at most 18.4 to 25.9 fF).
  A full re-route therefore changes the parasitics of paths that the round
  did not time as changed.

The change: ``eco_route.sh`` keeps each try's log and takes the pin from
the router's own line, and the next try also unroutes that pin's net
(whatever its kind) and the signal nets of every cell within one row and
one micron of it; up to six tries, and the full re-route only after them.
On a copy of round 2's repaired database, try 1 stopped as before, and try
2 (30 more nets unrouted, 11 cells around the pin) routed the 1,047 touched
nets in 10 iterations to 0 violations: 13,236, 2,203, 1,518, 389, 160,
105, 48, 27, 27, 0.

Estimates of the changed nets
-----------------------------

That route's extraction, timed by round 3's repair script (stopped after
its first figures):

.. list-table::
   :header-rows: 1

   * - round 2
     - setup at SS
     - all setup
     - hold
     - slew pins
   * - before repair (extraction of round 1's route)
     - -55.5 ps
     - -2,014.1 ps
     - -4.0 ps
     - 23
   * - after repair, merged parasitics
     - +0.5 ps
     - 0.0 ps
     - +4.0 ps
     - 0
   * - routed with the kept wires, extracted
     - -49.4 ps
     - -3,559.5 ps
     - -3.5 ps
     - 8

Its worst path, ``u_window_tracker/rotate_unit[0]`` to ``aligned[382]``,
runs through round 2's ``post2_wire_54`` (34.9 fF), a clone and
``wire16210``, each a net that the round had timed on its placement
estimate. Against the placement estimate of the same routed database (the
flow's signal wire RC, ``estimate_parasitics -placement``):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - extracted / estimated capacitance
     - extracted / estimated resistance
   * - changed by round 2, routed among kept wires
     - 1,044
     - 1.316 (median 1.282, 90th percentile 1.524)
     - 1.223 (median 1.588)
   * - kept by round 2
     - 142,085
     - 1.107 (median 1.024)
     - not read

So the changed nets, which are routed around the wires that the round keeps,
come out about 30% above their estimates, and the kept nets 11%. The rounds
now estimate changed nets, and let the resizer estimate its own, with the
signal wire resistance scaled by 1.2 and the capacitance by 1.3
(``POST_ESTIMATE_R_SCALE``, ``POST_ESTIMATE_C_SCALE``), and the stage may run
four rounds. Whether that closes is shown only by the next clean run; no
round has been run with the scaled estimates yet.

Worst path's clock: the launching flop's clock arrives at 621.5 ps at SS and
the capturing flop's (behind ``u_aligned_gate.u_icg``, an ICGx5 that drives
its 16 flops) at 535.7 ps, so the path loses 86 ps to skew before the 28 ps
of uncertainty. That is not changed here.

Rebuild-02's round 1 on 6500ea6
-------------------------------

Rebuild-02 went on from detailed routing's database on commit 6500ea6,
which holds both changes above; its post-route rounds ran again from round
1, through ``make signoff`` in the clean clone.

.. list-table::
   :header-rows: 1

   * - round 1
     - 93f7ec5
     - 6500ea6
   * - setup after repair, merged parasitics
     - -10.2 ps
     - +5.2 ps
   * - hold after repair, merged parasitics
     - +4.0 ps
     - +1.3 ps
   * - cells and nets touched
     - 1,898 and 4,414
     - 3,071 and 7,154
   * - route
     - two tries stopped (DRT-1231), then every signal net
     - try 1 stopped on ``u_window_tracker/take_low\[246\]$_SDFF_PP0_/SE``
       in the third iteration; try 2 (24 more nets unrouted) ended after
       10 iterations with 5 violations
   * - round 2's extraction: setup at SS
     - -55.5 ps (-2,014 ps in all)
     - -62.5 ps (-5,622 ps in all)
   * - round 2's extraction: hold, slew pins
     - -4.0 ps, 23
     - -16.0 ps, 16

With the scaled wire RC, the 7,117 changed nets of round 1 that could be
matched came out with 0.996 times the capacitance and 1.019 times the
resistance of their estimates, so the scale is right on the whole; but the
worst path still lost 68 ps between the merged parasitics and the
extraction. On it, ``clone16405`` (an INVx6 that the repair cloned) took
149.9 ps on the merged parasitics and 186.5 ps extracted, behind
``u_window_tracker/_12309_``, the buffered ``rotate_unit[0]``: 36 fF and
7.9 kohm extracted against 38.5 fF and 6.8 kohm estimated, with 11 loads.
On a net of that resistance the delay to each load depends on where the
route puts it, which no estimate of the whole net gives.

Such nets are many. In that extraction (R and C of each net, R times C
over two as the measure), 2,586 nets are over 25 ps, 449 over 50 ps, 67
over 100 ps and 5 over 200 ps. Of the 60 highest, 27 are round 1's own wire
buffers (``post1_wire_*``) and 4 are clock nets: the long-wire step puts its
buffer beside the driver, which takes the load off the driver but leaves the
whole wire, 200 to 300 um of it, behind one buffer. The 59 of those nets
that the script found in round 1's routed database run 38% of their wire
length on M2 and M3, 50% on M4 and M5 and 12% on M6 and M7. Repeaters along long wires were then
tried up to global routing (next section).

Rebuild-02's round 2 and round 3's extraction on 6500ea6
--------------------------------------------------------

Round 2 repaired the -62.5 ps to +10.0 ps and hold to +1.7 ps on the merged
parasitics, touching 194 cells and 450 nets (40 wires buffered beside their
drivers, one hold delay buffer). Its route ran on the first try, with every
other wire kept, and ended after 10 iterations with 1 violation. Round 3's
extraction of that database:

.. list-table::
   :header-rows: 1

   * - extraction before round
     - setup at SS
     - all setup
     - hold
     - slew pins
     - capacitance pins
   * - 1 (detailed routing)
     - -155.5 ps
     - -25,061.4 ps
     - -34.2 ps
     - 1,120
     - 19
   * - 2
     - -62.5 ps
     - -5,622.4 ps
     - -16.0 ps
     - 16
     - 0
   * - 3
     - -24.2 ps
     - -39.6 ps
     - -22.2 ps
     - 0
     - 1
   * - 4
     - -16.5 ps
     - -27.3 ps
     - +1.4 ps
     - 0
     - 0

The worst hold path of round 3's extraction, ``u_tx_segmenter/head_data[202]``
to ``prev_data[170]`` at FF, runs through ``post2_wire_28``, a BUFx12f that
round 2 put beside the driver, and its capturing flop's clock comes 106 ps
after the launching flop's. Round 3 repaired to +6.2 ps and +0.6 ps on
the merged parasitics with 35 cells and 103 nets touched, and its route ran
on the first try to 0 violations. Round 4's extraction misses setup on 3
endpoints, all from ``u_window_tracker/rotate_unit[0]`` into ``aligned[*]``:
the worst path now runs through ``post2_wire_33`` and ``wire16958`` (a
BUFx16f driving 47 fF to 11 loads), an AOI211x1 that takes 138 ps behind a
127 ps slew, and its capturing flop's clock comes 65 ps before the
launching flop's at SS. Round 4, the last that the stage allows, was
repairing when this record was written, and the sign-off of its database
has not run.

Repeaters along long wires, judged at global route
--------------------------------------------------

Trials outside the repository, four threads, from rebuild-02's synthesis
(floorplan and global placement again at four threads): ``repair_design
-max_wire_length`` at placement and after the tree, with the rest of 6500ea6
unchanged. At 100 um the placement repair inserted 6,666 buffers in 2,426
nets, and the resizer warned that a limit under 151 um makes wires slower
(RSZ-0065).

.. list-table::
   :header-rows: 1

   * - run
     - after placement
     - after the tree's repair
     - global route: setup at SS
     - global route: hold at FF
     - cells at global route
   * - rebuild-02, no limit
     - -7.8 ps (-16.1 ps)
     - +0.2 ps
     - -71.6 ps (-1,185.0 ps)
     - -28.4 ps (-1,674.0 ps)
     - 143,063
   * - limit 100 um
     - -35.3 ps (-1,767.4 ps)
     - -29.4 ps (-156.7 ps)
     - -73.7 ps (-1,204.1 ps)
     - -32.0 ps (-4,912.6 ps)
     - 144,328
   * - limit 150 um
     - -16.2 ps (-21.4 ps)
     - -26.6 ps (-340.0 ps)
     - -82.5 ps (-3,352.9 ps)
     - -39.2 ps (-6,279.6 ps)
     - 143,149

Neither limit gains at global route, and both add hold misses, so the
limit is not taken. Whether it would gain on the routed extraction, where
the long nets' resistance shows, is not known.
