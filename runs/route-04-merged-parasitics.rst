Fourth pass: two more ECO rounds timed on the extraction with the changed nets estimated
======================================================================================

Stage: ``make final`` on route-03's databases (RTL 2486fa5), eight threads
throughout. Synthesis to ``net_names`` are route-03's own stages, kept by
their stamps; five stages are new:

- ``eco3_extract`` and ``eco3`` (flow/eco3.tcl, commit 62d8cb1) time
  route-03's routed database on its extraction, move the feed points of the
  late port leaves, delay the clock gates whose registers miss setup, split
  long wires and repair.
- ``eco3_route`` (flow/eco_route.tcl) routes only the nets that the round
  touched.
- ``eco4_extract`` and ``eco4`` (flow/eco4.tcl, commit 9d160fc) time that
  route on its extraction, with the constraints read afresh, and change data
  paths only.
- ``eco4_route`` routes the nets that the fourth round touched, and fills.

Why the second round's figures were off
---------------------------------------

Route-03's sign-off put the port registers of the second round's new leaves
40 to 60 ps later than that round had judged, and its setup 16 ps worse. We
loaded route-03's database with its extraction and looked at one leaf, fed
from ``clknet_4_8_0_clk_regs`` through ``eco2_port_clk_2_repeater`` and
``eco2_port_clk_2_leaf``, arrivals at SS:

.. list-table::
   :header-rows: 1

   * - parasitics of the source net and of the repeater's output net
     - repeater input (ps)
     - leaf buffer input (ps)
   * - extraction
     - 628.0
     - 683.7
   * - net changed and estimated alone after the extraction was read
     - 589.8
     - 609.4
   * - placement estimate merged into the extraction
     - 632.2
     - 699.4

The second row is the timer without any wire: once the extraction has been
read, the timer keeps one set of parasitics a corner, and a net that is
estimated alone (``est::estimate_parasitic_net``, or the resizer on a net
that it changes) keeps none. Reading the extraction again without the
changed nets, as the second round did after each repair, leaves them bare
too. So the second round chose its feed points, and its repairs judged their
own cells, on free wires. The third round writes the placement estimate of
every net to a SPEF (``estimate_parasitics -spef_file``) and merges the
changed nets of it into the extraction (flow/spef_merge.py); the last row
shows that the estimate then reads 4 to 15 ps slower than the extraction,
on the safe side.

Third round
-----------

Port leaves. The three late leaves' repeaters were tried one level up their
buffer chains, then with delay buffers beside the repeater, each try on the
merged parasitics:

.. list-table::
   :header-rows: 1

   * - leaf
     - registers
     - route-03, extraction (ps from the mean)
     - try 1
     - try 2, kept
   * - ``eco2_port_clk_0``
     - 2
     - +60
     - +28 from ``clknet_4_2_0``
     - -2 from ``clknet_3_1_0``
   * - ``eco2_port_clk_2``
     - 19
     - +49 to +51
     - -16 to -14 from ``clknet_3_4_0``
     - +6 to +8, one delay buffer
   * - ``eco2_port_clk_3``
     - 17
     - +55 to +57
     - -9 to -7 from ``clknet_3_4_0``
     - -12 to -10 (try 1 kept)

Gates. Route-03's worst setup paths ran from the one-hot rotation
(``rotate_unit``) into the window tracker's ``aligned`` registers, whose
gated branches arrive about 60 ps before the launching registers, while the
paths out of ``aligned`` had 340 ps or more to spare. Nine of the sixteen
``u_aligned_gate`` clones got two to five BUFx2 delay buffers between the
gate and its tree, and six clones of ``u_rx_deliver``'s held and skid gates,
whose registers had 10 to 24 ps of setup, got one; the gate above the
register that the port budgets count from was left alone:

.. list-table::
   :header-rows: 1

   * - gate
     - setup before (ps)
     - buffers
     - setup after (ps)
     - data hold after (ps)
   * - ``u_aligned_gate.u_icg_split2``
     - -43.9
     - 5
     - 31.2
     - 46.7
   * - ``u_aligned_gate.u_icg_split3``
     - -35.4
     - 4
     - 23.9
     - 39.2
   * - ``u_aligned_gate.u_icg_split14``
     - -31.6
     - 4
     - 27.9
     - 35.0
   * - ``u_aligned_gate.u_icg``
     - -30.8
     - 4
     - 29.0
     - 60.2
   * - ``u_aligned_gate.u_icg_split1``
     - -15.7
     - 3
     - 27.6
     - 75.3
   * - ``u_aligned_gate.u_icg_split4``
     - -15.3
     - 3
     - 27.4
     - 48.2
   * - ``u_aligned_gate.u_icg_split15``
     - -12.0
     - 3
     - 30.8
     - 22.8

Then 164 wires were split by a buffer halfway to their loads over 272 ps of
slew, and setup was repaired in three rounds to -7.5 ps on the merged
parasitics (the ``line_tx_ready`` path into the output clock gates' enables
stayed there), and hold with 144 buffers. 1,135 cells were new, resized or
moved, and 2,185 nets lost their wires.

A first try of this round (commit d2c6dd0) ran the same edits and repairs.
Its route timed with sign-off's slack, clock and electrical checks read
-21.2 ps of setup on 8 endpoints (``u_rx_deliver/fifo_count[0]`` into
``host_rx_tdata[93]``), -2.9 ps of hold on 5 scan inputs, 6 pins over the
slew limit, and no port register over 47 ps. A session that read the
constraints after the edits saw ten input paths miss hold by 10 ps, where
the round had seen them pass: the port budgets count from the register that
arrives nearest the mean when the constraints are read, and a session with
both corners loaded picks another register than sign-off, which loads one
corner at a time. Try 2 (commit 62d8cb1) leaves the gate above the
reference register alone and repairs port hold as if that register came
12 ps later. Its route read the same as try 1's in the same checks: setup
-19.8 ps on 8 endpoints, hold -2.8 ps on 5 scan inputs, 6 slew pins, and
every port register within 47 ps of the mean.

Routing only the touched nets
-----------------------------

The incremental global route of the round had already taken the wires of
every changed net, so the router started from 163,112 routed cells with
2,185 nets to route. It ended at its fourth iteration with no violation,
after 18 minutes of detailed routing and 25 for the stage, where routing the
whole block again took 62 (route-03). No pin-access stop occurred.

Fourth round
------------

The fourth round read the third round's route with the constraints afresh.
On the extraction it saw -19.8 ps of setup, exactly sign-off's figure for
the same database, and -12.4 ps of hold (the port paths, with both corners
loaded). It split 17 wires, repaired setup to +15.4 ps in three rounds and
hold to +7.4 ps on the merged parasitics, with no slew or capacitance miss
left and no endpoint for the last delay-buffer step. 1,105 cells and 2,218
nets were touched.

Its route, like the third round's, touched only those nets and ended at its
fourth iteration with no violation, 25 minutes for the stage.

Sign-off
--------

``signoff run signoff/walpole_arq.toml --record`` on the final database
(flow 9d160fc), with extracted parasitics, both modes and the SS, TT and FF
corners, side by side with ``make -k own-checks``. The pending rows of
slack, electrical, port skew and routing had been taken out before the run,
since the fourth round's own figures left nothing in them. Against route-03:

.. list-table::
   :header-rows: 1

   * - check
     - route-03
     - route-04
   * - setup, func at SS
     - -43.9 ps, 37 endpoints, 0.42 ns in all
     - -38.4 ps, 110 endpoints, 1.69 ns in all, every one from an input port
       (``line_rx_data`` 70, ``host_tx_tdata`` and ``tkeep`` 17,
       ``line_tx_ready`` 12, ``host_rx_tready`` 11)
   * - hold, worst of both modes
     - -4.7 ps at FF, 1 endpoint
     - +6.1 ps at FF, no miss
   * - port skew at SS
     - 60 ps, 38 of 1,584 registers over 47 ps
     - 38.3 ps, none over
   * - slew and capacitance at SS
     - 39 and 1 pins
     - 6 and 0 pins, worst 372 ps at ``eco4_wire_10/A``
   * - routing
     - 4 markers at one M2 spot
     - no marker, open or short
   * - static IR drop
     - 1.66%
     - 1.66%
   * - power at the workload
     - 189.2 mW
     - 189.6 mW
   * - cells
     - 162,009
     - 164,209

The verdict was SIGNOFF FAIL, not signed off: 26 checks passed, and slack
and electrical failed with no pending row under them. Both rows are back in
``signoff/pending``.

No path between registers misses setup any more. The 110 that do all start
at input ports, and the one shown, ``line_rx_data[84]`` into
``u_rx_checker/beat_low_copy[84]``, passes ten hold buffers, two of them
from the fourth round. Sign-off's slow-corner run counted the budgets from
``u_window_tracker/acknowledge_update[503]``, which it found nearest the
mean at SS alone; the fourth round, with both corners loaded, had counted
them from ``u_window_tracker/holdoff_0[101]``, and then repaired port hold
as if that register came 12 ps later. The next round should time each port
from the register that sign-off picks at each corner, and take out the hold
buffers that the inputs then do not need. The six slew pins are
transmit-buffer drivers whose own output slew is over, where the wire split
put its buffer halfway and left the driver a long stub; those want a buffer
beside the driver.

Our own checks all passed on the final netlist and database: the scan shift
through all 16 chains, the four-state reset on RTL and netlist, the R6 core
reset, each failing on its bad inputs, the SLVT share (20.42%), the banned
cells (0 of 164,209), the report cases (10 of 10) and the floorplan and
scan check (267 items). The pin order in the integration notes is
regenerated from this run; no pin moved. The bench runs took 46 s in all
while other runs shared the machine, which sign-off notes as over the 40 s
that keeps gate simulation and mutants quick.

Not run: ``make signoff`` from a clean checkout of this commit; the third
and fourth rounds ran on route-03's databases.
