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
     - first try, 10 iterations, 292 violations left
   * - 3
     - -27.8 ps (-103.7 ps in all), -0.7 ps, no slew pin
     - +4.2 ps, +0.6 ps, no slew pin
     - 133, 380, 6
     - first try, 10 iterations, 180 violations left
   * - 4
     - -8.9 ps (-8.9 ps in all), +0.6 ps, no slew pin
     - +10.2 ps, +0.6 ps, no slew pin
     - 7, 28, 0
     - first try, 10 iterations, 110 violations left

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

Violations left by the rounds' routes
-------------------------------------

Each round's route stops after the 10 iterations that ``DRT_END_ITERATION``
allows, where detailed routing had reached 0 violations in its fifth. Round
1's route left 189 violations and round 2's 292 (shorts, end-of-line
keep-outs and cut spacing on M2 to M5), and nearly all of them lie in one
spot of the window tracker, 240 to 260 um by 160 to 180 um::

    106 240 160 M3
     55 240 160 M4
     40 240 160 M5
     31 240 160 M2

The next route takes them up again, but each round's repair adds cells
there, so the count has grown. Round 3's route left 180.

Detailed routing of round 2's routed database with nothing unrouted, run by
hand outside ``make`` through ``flow/eco_route.sh`` with an empty list of
touched nets, four threads and up to 40 iterations, started with every wire in place
and cleared the 292 violations in 21 iterations, with no stop on a pin
without access point::

    292 292 292 262 244 231 223 223 202 192 177 167 113 112 48 19 9 9 9 3 3 0

The final stage now runs that cleanup route on the post-route database
before the GDS (``FINAL_DRT_END_ITERATION`` = 40). Its effect on timing is
read by the sign-off of the run that uses it; it was not timed here.

Round 3's worst path
--------------------

Round 3's extraction read worse than round 2's (-27.8 ps against -15.6 ps)
after a repair that had read +0.8 ps on the merged parasitics. The worst
path, ``rotate_unit[2]`` into ``aligned[327]``, runs through eight cells
that zig-zag across the window tracker: from (268, 199) um down to
(280, 112), up to (262, 196) and down to (235, 86). Three of its nets run
66 to 97 um, and the cells at their ends show 77 to 125 ps of delay at SS,
against 18 to 63 ps for the others. The worst is the net from round 2's
wire buffer ``post2_wire_30`` to ``clone16566`` (97 um), where an INVx5 with
6.7 fF of load shows 124.8 ps. The rounds time such nets on placement
estimates, and one of the three crosses the congested spot. The select
fan-out of the window tracker's rotator is therefore the likely place where
the rounds lose what they gained, which the remaining rounds must confirm
or not.

Round 4, the cleanup route and the first sign-off
-------------------------------------------------

Round 4's route left 110 violations after its 10 iterations. The final stage
of c0ba18a routed the round's database again with nothing unrouted, and 40
iterations took the 110 down to 1::

    110 110 110 110 110 108 107 106 104 104 91 91 24 24 17 17 16 16 16 9
      8 7 7 7 7 7 7 5 5 3 3 3 1 1 1 1 1 1 1 1

The base's sign-off then ran on that final database (``make signoff-only``
in the clean checkout, side by side with our own checks). Its verdict::

    SIGNOFF FAIL walpole_arq-base (not signed off): 25 passed; failed: routing, drc, slack, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

- slack: setup -5.96 ps at SS in func on 1 of 43,355 endpoints,
  ``u_window_tracker/rotate_unit[0]`` to ``aligned[399]``, the rotator path
  of the rounds again. Hold +0.59 ps at FF.
- routing: the one marker that the cleanup route left, M3 metal spacing
  between ``u_window_tracker/_33639_`` and VSS at (244.579, 171.720) um,
  in the crowded spot.
- drc: one V1.S.2 marker, "corner-to-corner spacing between two V1
  instances, both with a 5 nm M2 end-cap: 23 nm", at (243.00, 365.95) um,
  in the 256 of 1,276 windows that the deck ran on.
- record: cell area (20,410 against route-04's 22,135 um2), power (183.1
  against 189.63 mW), setup and wire length (1.804 against 1.850 m) moved
  out of the recorded figures' bands, as expected for a new database.

Every one of our own checks passed on that database: the scan shift through
all 16 chains, the four-state reset, the R6 core reset and their bad inputs,
the SLVT share (22.34%), the banned cells (0 of 144,129), the report and
kit-update cases, the proofs of mutants 93 and 107, and the floorplan and
scan check (267 items).

The DRC marker is a via that the router put on the clock pin of a clock
gate copy, ``u_ctrl_builder/u_work_gate.u_icg_split23`` (ICGx8DC): the
VIA12 of ``clkdelay_192_net`` at (243.009, 365.931) um sits 18.4 nm, corner
to corner, from the V1 shape inside the cell's own clock pin. The router's
technology LEF carries only the 18 nm cut spacing. ``flow/via_corners.py``
measures every signal V1 cut of the routed DEF against the cuts of all nets,
of the supply grid's V1 arrays and inside the placed cells, and found this
one cut and no other in the whole die.

What changed after it (55c52d7)
-------------------------------

- ``route_clean``, a stage after the rounds: one more repair on the
  extraction of the rounds' database, to 20 ps of setup margin instead of
  10, since round 4's repair read +10.2 ps on its merged estimate and the
  routed result -6.0 ps, and a route of its touched nets with up to 40
  iterations. The rounds' own inputs are unchanged, so they stayed kept.
- The final stage finds what that route leaves by query, the signal nets
  that the router's report names and those with a V1 cut too close to
  another, blocks each such cut (grown by 5 nm a side) on V1, routes those
  nets again, removes the blockages, and does so at most twice before the
  GDS. ``make via-corner-tests`` runs the query on written cases.

``route_clean`` ran in 97.8 minutes. Its extraction read -6.0 ps at SS on
one endpoint, as sign-off had, and its repair read +12.5 ps on the merged
parasitics (295 cells and 1,030 nets touched; the 20 ps margin was not
reached). Its route reached 0 violations in its 30th iteration::

    15647 4586 3460 1743 1194 771 597 522 481 448 309 151 115 106 40 29
      27 27 21 17 17 4 4 4 4 4 4 1 1 0

The final stage's query then found no router violation and the same one V1
corner (``clkdelay_192_net``). Its first pass blocked that cut and routed the
net again; the router reached 0 violations in its second iteration (about
nine minutes an iteration, since each runs over the whole die), and the
query after the pass found no router violation and no V1 corner
(``fix.txt``: ``fix_passes 1``, ``router_violations 0``,
``via_corner_nets 0``). The final stage took 28.1 minutes with the GDS.

The sign-off of the final database
----------------------------------

``signoff run signoff/walpole_arq.toml --record`` started on the final
database of 55c52d7 in the clean checkout, side by side with ``make -k
own-checks`` and the kit-update ECO. When this record was written it had
passed lock, design, size, structure, bench, coverage, equiv, gatesim, lvs,
mutants, crossings, rtl, grid, power, placement, drc, electrical,
parasitics, slack (42 of 42) and corners. Its worst paths:

- setup at SS in func: +6.1 ps, ``u_window_tracker/rotate_unit[0]`` to
  ``aligned[399]``, the endpoint that missed by 5.96 ps before
  ``route_clean``; next +10.1 ps into ``aligned[350]``
- hold at FF: +0.6 ps in func and in shift; hold at SS +23.2 ps
- shift at SS: setup +66.6 ps

Our own checks had passed their bad-input and report cases (15 of 15 in
``report-tests``); the rest of them were running.

Not yet run
-----------

The rest of that sign-off (routing, clocks, sdc, the timing audit, goals
and record), the end of our own checks, and the sign-off again from the
committed figures. The ECO had started its post-route rounds on this
database.
