Route-05: the new flow from placement, stopped in its repair after routing
==========================================================================

Stage: the flow of commit 8fe6217 from the clock tree on (``make cts
cts_repair grt drt post_route FLOW_VARIANT=r05 FLOW_UPSTREAM=``), on the
placement of route-02 (RTL 2486fa5; synthesis, floorplan, global placement
and placement copied unchanged), eight threads for every stage. The
post-route stage was stopped once before it began, so that it ran with the
settings of its own commit, and started again by hand from the same routed
database. We stopped it in the repair of its second round, to free the
machine for other runs, so route-05 has no GDS and no sign-off. It is a
trial of the new stages, not the closing run.

Clock tree
----------

The balancing of the flops behind the clock gates repeats route-02's tree
exactly (flops from 471 to 784 ps at SS before it, 669 to 784 ps after it,
358 delay buffers). The new port register step (``flow/cts_ports.tcl``)
then gave five groups of port registers leaves of their own::

    clknet_leaf_275_clk_regs:  2 port registers  +15.3/+24.4 ps at SS/FF, now -13.9/-0.1
    clknet_leaf_0_clk_regs:    2 port registers  +46.1/+47.6 ps at SS/FF, now  -9.6/+11.6
    clknet_leaf_14_clk_regs:   1 port registers  +84.3/+77.3 ps at SS/FF, now  +3.9/+8.8
    clknet_leaf_15_clk_regs:  19 port registers +107.2/+90.5 ps at SS/FF, now -13.2/+5.2
    clknet_leaf_16_clk_regs:  17 port registers +107.4/+89.7 ps at SS/FF, now -11.4/+7.6

all on the placement estimate. The step took about 15 minutes, most of it
in the timing update after each trial.

Repair after the tree
---------------------

The chains were reordered by clock leaf first (16 chains, 1,258 or 1,259
flops on clk and 141 on pclk, 21 buffers left without loads removed).

.. list-table::
   :header-rows: 1

   * - figure
     - route-02 (rebuild-01 and the repeat runs)
     - route-05
   * - hold buffers, test controls free
     - 15,400
     - 9,541
   * - hold buffers, functional
     - 6,154
     - 0
   * - cells after the stage
     - 156,564
     - 144,684
   * - cell area (um2, with taps)
     - 21,780.1
     - 20,936.3
   * - setup at SS, placement estimate
     - -75.5 ps, -945 ps in all
     - -31.3 ps, -357 ps in all
   * - hold at FF
     - +5.3 ps
     - +8.4 ps

Global and detailed routing
---------------------------

On global-route parasitics setup read -180.0 ps (-25,397 ps in all) and
hold at FF -192.0 ps, against -136.8 ps and -71.8 ps on route-02's global
route. The hold misses run from the port leaves to the flops that stayed on
the late west-strip leaves: their branch net ``clknet_5_17__leaf_clk_regs``
is routed over about 200 um for 96 um of half perimeter and reads 196 ps at
FF there. Detailed routing ended with no violation in 51.5 minutes.

Repair after routing, round 1
-----------------------------

On the extraction of the routed block, with the port budgets shifted to
sign-off's reference (+41.4 ps at SS and +29.6 ps at FF against the register
that the session chose)::

    before setup_ps -155.7     after setup_ps -10.2
    before setup_tns_ps -38692.3   after setup_tns_ps -39.0
    before hold_ps -141.5      after hold_ps 1.1
    before slew_pins 1316      after slew_pins 2
    before capacitance_pins 40     after capacitance_pins 0

The slew misses were mostly the scan enable's tree at the clock gates' test
enables (up to 731 ps) and long data wires: 811 nets got a buffer beside
their driver. No hold buffer on a failing path was surplus. The "after"
figures are on the merged parasitics, before the round's routing.

Round 1 routed its 8,034 touched nets (3,891 cells new, resized or moved)
with no router violation. Round 2 then read the extraction of that route::

    before setup_ps -103.9
    before setup_tns_ps -3445.5
    before hold_ps -11.7
    before slew_pins 33
    before capacitance_pins 2

so the first round's merged estimate (-10.2 ps) was 94 ps short of the
routed block. The worst paths run from ``u_tx_buffer/g_queue[0].bank[7]``
through twelve hold buffers into the enables of the queue's clock gate
copies, whose clock pins arrive some 180 ps before the flops that launch
into them: the gate copies are not balanced to the flops behind them, and
the hold repair filled the enable paths instead. Route-04's third round had
delayed such gate copies after routing; the new clock stage does not yet.

Round 2 was run to the end of its repair later, by hand with the scripts of
commit bc5ef76 (the same repair for the base) on four threads, from round
1's routed database. On the merged parasitics it ended at::

    after setup_ps -4.8     after setup_tns_ps -14.3
    after hold_ps 1.7       after slew_pins 2

with 83 long wires buffered, no surplus hold buffer and one delay buffer
(586 cells and 1,385 nets touched). We stopped its route after a minute,
because a detailed route of the kit-update ECO needed the memory at the same
time, so what round 2's route reads once extracted is not known.

A clean rebuild of commit 52edd0a (``make signoff`` in a fresh clone, with
``build/`` empty) was started on the same day and stopped by us in
detailed routing, since it could not end within the session. Up to global
routing it repeated route-05 figure for figure (cell area 20,936.3 um2 after
the tree, global route -180.0 ps and -25,397.5 ps at SS, -192.0 ps of hold
at FF, 144,852 cells).

What it shows, and what was not run
-----------------------------------

- The reorder and the port leaves cut the hold buffers after the tree by
  56% and the cells after it by 11,880, and the repair after the tree ends
  44 ps better.
- The extraction of the first route is far worse than the placement
  estimate on the west strip's clock: the late leaves that the port step
  left there are later still once routed, so the first repair round has a
  large job. The clock tree, not the repair, is the next thing to change
  there (the trunk to the west strip on upper layers, or the late leaves
  fed higher up).
- The clock gate copies must be balanced to the flops behind them in the
  clock stage, as the clock edits of the old third round did after routing.
- Not run: the rest of the repair rounds, GDS, sign-off and our own checks.
  The closing run is one ``make signoff`` of a clean checkout.
