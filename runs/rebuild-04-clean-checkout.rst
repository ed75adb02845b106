REBUILD-04: make signoff in a clean checkout, to the closing run of cbe7aa6
============================================================================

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

``signoff run signoff/walpole_arq.toml --record`` on the final database of
55c52d7 gave::

    SIGNOFF PASS walpole_arq-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``record`` not applicable because ``--record`` writes the figures
instead of comparing them. Our own checks (``make -k own-checks``) passed on
the same database. Commit cbe7aa6 holds the figures that run wrote to
``runs/signoff.csv``, so that the next ``make signoff`` compares against
them.

The closing run: make signoff of cbe7aa6
----------------------------------------

``make signoff`` ran in the clean checkout at cbe7aa6 on 29 December from
03:36 UTC, twelve threads. Every stage from synthesis to the final stage
was kept by its input digest: synthesis to placement as rebuild-02 built
them from an empty ``build/`` on 93f7ec5, the clock stage to the
post-route rounds as 0f8e57e and c0ba18a built them, and ``route_clean``
and the final stage as 55c52d7 built them (all above). None of their
inputs differs in content at cbe7aa6. No stage came from a database of
another run. The tool's own lines::

    signoff 1.6d: walpole_arq-base (block, asap7)
    PASS  slack        42 of 42 items passed, 1537 s
    PASS  drc          3 of 3 items passed, 1535 s
    PASS  electrical   13 of 13 items passed, 1528 s
    PASS  clocks       16 of 16 items passed, 2888 s
    PASS  ir           2 of 2 items passed, 3010 s
    PASS  routing      6 of 6 items passed, 3712 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS walpole_arq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed. Besides the lines above: lock, design, size,
structure, bench, coverage, equiv, gatesim, lvs, mutants, macros, rtl,
power, crossings, parasitics, corners, exceptions, constrained, sdc,
grid and placement. ``make -k own-checks`` then passed in full on that
database and netlist: the scan shift through all 16 chains (``SCAN PASS: 0
of 16 chains failed``), the four-state reset on RTL and netlist, the R6 core
reset, the six bad inputs of those three (each failed as it must), the
SLVT share (22.45% of 144,147 cells), the banned cells (0), the report,
kit-update and V1 corner cases, the proofs of mutants 93 and 107 and
their reachable variants, and the floorplan and scan check (267 passed,
0 failed).

At 04:20, while sign-off ran, the checkout was moved to 3072bee. That
commit changes only ``flow/clock_report.tcl`` (new),
``flow/clock_detours.tcl``, ``flow/whatif_classes.py``, the ``clock-report``
target and one kit-update test case. The flow's stages and sign-off read
none of them. Our own checks ran on 3072bee, so ``kit-update-tests`` ran
the new case as well.

The ECO's stages were built beside this run by ``make eco`` in the same
checkout. When the base's own checks had ended, our own script stopped the
``make signoff`` at the ECO's start, so that the ECO was not built twice.
It stopped it about a second late. By then that ``make`` had started the
ECO's ``post_route`` stage a second time and emptied that stage's log, but
nothing else. The ECO's rounds are not part of this record.

Before and after
----------------

Route-04 is the run that the closure work started from (RTL 2486fa5, flow
9d160fc, built by ECO rounds by hand). The right-hand column comes from
the closing run's sign-off, unless the row names another source.

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - closing run (cbe7aa6)
   * - setup at SS, func
     - -38.4 ps on 110 endpoints behind input ports
     - +6.1 ps (``u_window_tracker/rotate_unit[0]`` to ``aligned[399]``)
   * - setup at TT and FF
     - pass
     - +140.0 and +190.6 ps
   * - hold at SS and FF
     - +9.1 and +6.1 ps
     - +23.2 and +0.6 ps (FF: ``u_ctrl_builder/snapshot_epoch[4]`` to
       ``build_chunk[36]``)
   * - shift mode, setup and hold
     - pass
     - setup +66.6 ps at SS (``rst_n`` to ``line_tx_valid``), hold +0.6 ps at FF
   * - slew and capacitance misses
     - 6 pins, worst 372 ps
     - none
   * - clock insertion, mean arrival of ``clk`` (sign-off)
     - about 690 ps at SS (route-02)
     - 556.3 ps at SS, 431.5 ps at TT, 361.2 ps at FF
   * - skew over all registers (sign-off)
     - 146 ps (route-04b)
     - 152.1 ps
   * - port register skew against the mean (sign-off, limit 47.15 ps)
     - 38.3 ps
     - 35.4 ps at SS, 30.5 ps at TT, 27.8 ps at FF
   * - clock slew at TT (limit 60 ps)
     - 30.6 ps
     - 45.2 ps
   * - hold buffers (cells named ``hold*`` in the final DEF)
     - about 21,500
     - 9,557
   * - placed cells, cell area
     - 164,209; 22,135 um2
     - 144,147; 20,415 um2 (55.02% with taps and macros)
   * - power at the workload, TT
     - 189.6 mW
     - 183.1 mW: clock network 17.5 mW (9.5%), SRAMs 120.5 mW,
       leakage 3.0 mW
   * - wire length
     - 1.850 m
     - 1.805 m
   * - static IR drop
     - 1.66%
     - 1.44% (10.1 mV)
   * - SLVT share (``make vt-share``)
     - 20.47% (route-04b)
     - 22.45%

The worst paths
---------------

Setup at SS, func, from sign-off's ``timing/func/SS/setup.rpt`` (ns,
clock paths shortened)::

    Startpoint: u_window_tracker/rotate_unit[0]$_SDFFE_PP1P_
    Endpoint: u_window_tracker/aligned[399]$_SDFF_PP0_
      0.6043 ^ rotate_unit[0]/CLK (SDFHx4_ASAP7_75t_L), via clkbuf_leaf_157_clk_regs
      0.6613 ^ rotate_unit[0]/QN
      0.7351 ^ wire16463/Y (BUFx16f_ASAP7_75t_SL), 38.2 fF
      0.8326 v _53825_/Y (INVx13_ASAP7_75t_SL), 18.6 fF, 97.5 ps
      ...     select tree of the rotator, 12 more cells
      1.4032 v aligned[399]/D                          data arrival time
      1.4522 ^ aligned[399]/CLK, via clone u_aligned_gate.u_icg_split1 (ICGx8DC)
     -0.0280   clock uncertainty
     +0.0128   clock reconvergence pessimism
     -0.0276   library setup time
      1.4093                                           data required time
      0.0061   slack (MET)

The next four endpoints are ``aligned[367]``, ``[350]``, ``[391]`` and
``[299]``, at +10.1 to +12.7 ps. They all come from the same rotator
select.

Hold at FF, func, from ``timing/func/FF/hold.rpt``::

    Startpoint: u_ctrl_builder/snapshot_epoch[4]$_SDFF_PP0_
    Endpoint: u_ctrl_builder/build_chunk[36]$_SDFF_PP0_
      0.3189 ^ snapshot_epoch[4]/CLK, via clone u_snapshot_gate.u_icg_split15
      0.3666 ^ snapshot_epoch[4]/QN
      0.4014 v build_chunk[36]/D (two cells)           data arrival time
      0.3964 ^ build_chunk[36]/CLK, via clkbuf_leaf_46_clk_regs
     +0.0080   clock uncertainty
     -0.0091   clock reconvergence pessimism
     +0.0055   library hold time
      0.4009                                           data required time
      0.0006   slack (MET)

Clocks
------

Sign-off's mean arrival and port skew are in the table above. For the spread
of each register group, ``make clock-report`` (``flow/clock_report.tcl``,
at d314988) timed the final database on its own extraction, one
corner per process, without the derates. The figures are rising arrivals in
ps from the ``clk`` port, latest (setup side) / earliest (hold side):

.. list-table::
   :header-rows: 1

   * - group
     - SS mean, spread
     - TT mean, spread
     - FF mean, spread
     - port registers from the flop mean
   * - flops (17,328)
     - 568.4 / 543.9, 149.9 / 157.3
     - 440.1 / 422.3, 126.2 / 130.3
     - 368.1 / 353.6, 115.2 / 119.0
     -
   * - port registers (1,560)
     - 563.3 / 539.2, 57.0 / 67.6
     - 438.6 / 421.0, 48.1 / 54.8
     - 368.5 / 354.2, 46.1 / 49.2
     - SS -26.3 to +30.7 / -28.0 to +39.6; TT -20.3 to +27.8 / -21.5 to +33.3; FF -20.3 to +25.9 / -19.2 to +30.1
   * - SRAMs (20)
     - 618.5 / 597.1, 104.4 / 102.5
     - 480.2 / 464.4, 73.4 / 73.3
     - 402.0 / 389.0, 57.4 / 57.4
     -
   * - ``pclk`` flops (145)
     - 125.4 / 116.4, 20.3 / 16.2
     - 100.1 / 93.0, 20.2 / 16.5
     - 86.4 / 80.1, 20.5 / 17.2
     -

The SRAMs' clock pins sit about 50 ps after the flops' mean at SS (618.5
against 568.4 ps). The flops spread over 150 ps (539.0 to 688.9 ps, late
side), the port registers over 57 ps. The clock network takes 17.5 mW of the 183.1 mW at the
workload. Excluding the SRAMs' 120.5 mW, that is 28% of the logic's power.

The input path of route-04's record
-----------------------------------

``line_rx_data[84]`` to ``u_rx_checker/beat_low_copy[84]``, read in an
OpenROAD session per corner on the final database with sign-off's SPEF and
the functional constraints. The port's budget counts from sign-off's
reference register ``u_slot_arbiter/g_entry[0].entry[0]``:

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - route-04b
     - closing run
   * - hold buffers on the path
     - 10
     - 5
     - 4
   * - setup at SS
     - -38.4 ps
     - +121.7 ps
     - +158.2 ps
   * - hold at SS
     - +208.2 ps
     - +82.7 ps
     - +68.4 ps
   * - hold at FF
     - +80.7 ps
     - +14.3 ps
     - +8.1 ps (setup at FF +297.5 ps)

On the hold side, the check launches at the reference's earliest arrival
and captures at this register's latest, both with the constraints' 5%
derates. At FF that is 327.6 ps against 401.4 ps, and at SS 575.8 ps (the
launch edge of the setup check) against 613.0 ps. Without the derates the
register sits about 14 ps after the flops' mean at FF (about 382 against
368.1 ps, ``make clock-report``). Most of the 74 ps gap at FF is therefore
the derates on two clock paths of about 360 ps each, and the rest is the
reference's own place in the tree. The 0 ps minimum input delay asks this
path for about 70 ps of data delay at FF, and the four buffers supply it.
Item 1 of the closure plan expected that a port register near the mean
would need only its own hold time and the 8 ps uncertainty. With the
derates on a tree of this depth it needs about 40 ps more, so the port
paths keep a few hold buffers each.

Kit-update what-if on the closing base
--------------------------------------

``make whatif-classes`` ran on the final database with sign-off's SPEF for
the platform's RC and our own extraction with the update's rules, one
corner a process (``flow/whatif_classes.py``'s report):

.. list-table::
   :header-rows: 1

   * - figure
     - platform RC
     - updated RC
   * - setup at SS
     - +6.1 ps
     - -29.2 ps on 184 of 44,226 endpoints (-1,318.9 ps in all)
   * - failing by class
     - none
     - 10 bitmap scan (-20.2 ps), 174 other (-29.2 ps), no SRAM read path,
       no port path
   * - worst SRAM read, bitmap scan, port (setup at SS)
     - +155.7, +14.8, +26.7 ps
     - +134.6, -20.2, +16.3 ps
   * - hold at SS and FF
     - +23.2, +0.6 ps
     - +24.3, +1.1 ps
   * - cells on the failing paths
     -
     - 1,639 distinct cells, 1.14% of 144,147 (the 5% limit is 7,207)
   * - cells that the update bans
     - 0
     - 0

The ECO is therefore a setup repair of the rotator and report paths of the
window tracker on the update's capacitance. No cell needs replacing.

Layout
------

.. image:: rebuild-04-layout.png
   :width: 300

The picture comes from ``make layout-picture`` on the final database:
standard-cell density in grey, the 20 SRAMs in blue, and the port
registers of host transmit (orange, 615) and receive (purple, 295) on the
west edge and of line transmit (red, 260) and receive (green, 388) on the
east edge. The wiring and the supply mesh are left out.

What this run does not show
---------------------------

The closing ``make signoff`` built nothing itself. Its stages came from
earlier ``make`` runs in the same clean checkout, each kept because its
inputs are unchanged in content. Synthesis to placement date from 93f7ec5
(rebuild-02, from an empty ``build/``). No single uninterrupted run has
gone from an empty ``build/`` to this sign-off. The stages and their
digests are what make the result repeatable, and the repair after the
tree writes the same database in every run (repeat-01). The router's later
passes have not been shown to repeat exactly.
