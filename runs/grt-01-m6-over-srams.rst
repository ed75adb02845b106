GRT-01: clock trunks detoured round the SRAMs by global routing
===============================================================

Stage: global routing (``flow/grt.tcl``) of commit d355adc on route-05's
database after the repair that follows the tree, and on cts-02's, four
threads. Route-only trials stopped after the first route; full trials ran
the stage with its repair. Lengths come from ``flow/clock_detours.tcl``
(``make clock-detours``), which compares each net's global-route guides with
the rectilinear spanning tree of its pins. Half perimeter is no measure for
a 21-pin leaf, whose normal Steiner route is twice its half perimeter.

Cause
-----

The SRAMs' obstructions cover M1 to M4, so over them M6 is the only
horizontal layer, and at an adjustment of 0.25 it was the congested one.
In a rerun of route-05's first route, 986 of the 1,416 overflowing edges at
the second extra iteration were horizontal edges over an SRAM, and 49 of 53
at the seventh. The rip-up and reroute pushed the nets that cross the SRAMs
into the channels: ``clknet_5_17__leaf_clk_regs`` (2 pins, 96.3 um of half
perimeter) went south on M5, east along the channel at y of about 240 um
and north up a 4 um gap, 167.6 um in all, and ``clknet_4_8_0_clk_regs``
took 327.7 um for a 149.3 um tree. These two feed the west strip's late
leaves. Routed alone on the same layers, every clock net stays within 1.3
times its tree, so the router treats clock nets no worse than others, and
long signal nets detoured as much (122 of 12,078 over twice their tree,
worst the SRAMs' data nets). The SRAM clock pins are reachable (0.8 to 1.24
times their tree), and M7 over the SRAMs is at 47.6% with the reserved
tracks counted.

Trials
------

Route-only, on route-05's database:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - wire, first route
     - clock nets over 1.3x / 2x of their tree
     - long signal nets over 1.3x / 2x
   * - as committed
     - 0
     - 2,117,814 um
     - 11 / 1
     - 1,467 / 122
   * - clock nets on M6 and M7 only
     - 0
     - 2,137,518 um
     - 16 / 3
     - 1,590 / 187
   * - the CUGR router
     - 45,676
     - 2,550,266 um
     - 22 / 7
     - 3,621 / 2,039
   * - M6 adjustment 0.1
     - 0
     - 2,059,968 um
     - 10 / 2
     - 743 / 7

Clock nets on M6 and M7 crowd the congested layer further, and CUGR left
overflow. Two other ideas could not run in the installed tool: a first
route of the clock nets alone and then the signal nets around them (marking
the signal nets for the incremental route crashed the router in
``GlobalRouter::addDirtyNet``), and a region adjustment on M6 over the
macros, which raised M6's resources instead of lowering them.

The full stage with the M6 adjustment of 0.1, which is the margin that M7
already had:

.. list-table::
   :header-rows: 1

   * - figure
     - route-05
     - route-05, M6 0.1
     - cts-02
     - cts-02, M6 0.1
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - setup at SS
     - -180.0 ps, -25,397.5 ps in all
     - -56.3 ps, -2,636.1 ps in all
     - -184.6 ps, -6,683.9 ps in all
     - -79.3 ps, -4,949.4 ps in all
   * - hold at FF
     - -192.0 ps, -30,645.7 ps in all
     - -27.3 ps, -1,419.8 ps in all
     - -145.1 ps, -68,452.8 ps in all
     - -17.7 ps, -816.8 ps in all
   * - cells resized, buffers added by the stage's repair
     - 2,469, 186
     - 550, 18
     - 2,278, 117
     - 268, 10
   * - flop clock spread, SS late and FF early
     - 381.2 ps, 299.5 ps
     - 148.2 ps, 116.4 ps
     - 224.3 ps, 178.2 ps
     - 179.2 ps, 128.9 ps
   * - length above the tree, clock nets with a tree of 40 um or more
     - 905 um
     - 350 um
     - 847 um
     - 171 um

``clknet_4_8_0_clk_regs`` now takes 126.5 um. On cts-02 the transmit SRAMs
``g_bank[4]`` and ``g_bank[5]`` came from 162.6 to 29.5 ps after the flops'
mean at FF. The adjustment went into ``flow/config.mk`` at 93f7ec5, and
cts-03b (``runs/cts-03-gates-drive-flops.rst``) ran with it.

Left and not run
----------------

``clknet_leaf_53_clk`` on route-05 went from 1.31 to 2.21 times its tree
with the new setting, round the small receive SRAM near x of 205 to 236 um.
Detailed routing with the new setting was not run in this trial, so its
effect on routing violations is first seen in the closing run.
``-critical_nets_percentage`` was not tried.
