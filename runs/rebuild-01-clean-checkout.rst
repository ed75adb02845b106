Rebuild from a clean checkout: ``make signoff`` end to end
==========================================================

Stage: ``make signoff`` in a fresh clone of commit 6ab3b02 (RTL 2486fa5, the
flow of route-02) with an empty ``build/`` folder of its own, run once with
no hand step, eight threads for every flow stage. It built every stage from
synthesis to the GDS, then ran ``signoff run signoff/walpole_arq.toml`` in
full and our own checks (``make -k own-checks``), as ``make signoff`` does.

The run was paused once for 22 minutes: its sign-off command (its parent
process, with no check running) was stopped while the second ECO round of
route-03 routed beside it, since both would not have fitted in 48 GB. No
file of the run changed meanwhile.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - against route-02's own databases
   * - synthesis
     - 3.1
     - same netlist, byte for byte
   * - floorplan
     - 0.3
     - same DEF, byte for byte
   * - global placement
     - 7.2
     - same database, byte for byte
   * - placement
     - 4.4
     - same figures (-5.9 ps, 130,252 cells); a few cells face the other
       way (``FS`` for ``S``), from detailed placement's mirroring
   * - clock tree
     - 6.6
     - same database, byte for byte
   * - repair after the tree
     - 24.6
     - same summary (-75.5 ps, 156,564 cells), but detailed placement
       mirrored 62,946 cells where route-02's mirrored 62,947
   * - global routing
     - 31.1
     - -148.2 ps and -7,342 ps of setup (route-02: -136.8 and -2,570),
       156,597 cells (156,682)
   * - detailed routing and fill
     - 42.8
     - 0 router violations (0)
   * - ECO on the routed block
     - 61.5
     - -61.9 ps in its global-route estimate (route-02: -82.1), 161,685
       cells (161,230), 0 router violations
   * - final and GDS
     - 0.4
     -

So the stages do not repeat exactly. With the same inputs, command and
thread count, detailed placement mirrors a few cells differently from run to
run: after placement this made no difference to the clock tree, whose
database came out byte for byte the same, but after the repair that follows
the tree it mirrored one cell fewer than in route-02, and every later stage
then differs. The stamps of synthesis, floorplan, global and detailed
placement matched route-02's, including the three that had been rewritten
by hand; the clock tree's did not, since its input differs in those
orientations. The figures of a rebuild therefore differ from route-02's by
tens of picoseconds of setup after routing, and a run record names the
databases that it measured.

Sign-off
--------

``signoff run signoff/walpole_arq.toml`` in full, from ``make signoff``: SIGNOFF
OPEN, not signed off. 26 checks passed, among them routing (no marker), drc,
lvs, ir, power (189.1 mW) and gatesim, and every miss of slack, clocks and
electrical fell under a row of that commit's ``signoff/pending``, so the
command judged them open rather than failed. The figures, against route-02's
sign-off (both with the shift constraints of that commit):

.. list-table::
   :header-rows: 1

   * - item
     - route-02
     - this rebuild
   * - setup, func at SS
     - -71.4 ps, 152 endpoints
     - -58.5 ps, 289 endpoints, 6.0 ns in all
   * - hold, FF
     - -0.8 ps, 1 endpoint
     - -8.4 ps, 24 endpoints, at ``u_tx_segmenter`` port registers
   * - shift, reset bound
     - -359 ps, -659 ps at ``line_tx_valid``, -41 ps recovery
     - -385 ps, -640 ps, -33 ps
   * - port skew at SS
     - 127 ps, 39 registers over
     - 144 ps, 39 registers over
   * - clock slew at TT
     - 85 ps at ``done_return``
     - 90 ps at ``done_return``
   * - slew and capacitance at SS
     - 61 and 3 pins
     - 66 and 3 pins

Our own checks, which ``make signoff`` runs after the command, all passed on
the rebuild's final netlist and database: the scan shift through all 16
chains, the four-state reset on RTL and netlist, the R6 core reset, each of
them failing on its bad inputs, the SLVT share (19.70%), the banned cells (0),
the report cases (10 of 10) and the floorplan and scan check (267 items).
``make signoff`` exited with status 0, since the verdict was OPEN and not
FAIL.

What it showed
--------------

``make signoff`` rebuilds the block from committed files alone and runs the
sign-off command and our own checks: 4 hours 42 minutes here (11:42 to 16:24,
with the pause), of which the flow to the GDS took 3 hours 2 minutes (11:42 to
14:44) while sharing the machine with other runs. The misses are of the same
kind and size as route-02's, since the flow is the same; their figures move
because detailed placement mirrors cells differently from run to run.

The rebuild ran commit 6ab3b02, before the second ECO round and the new shift
constraints. Its stages up to the first ECO are those of the later commits
too, whose new stages ran on route-02's own databases (route-03).
