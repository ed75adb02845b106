CTS-03: clock gates that drive their flops, with port registers moved by gate
==============================================================================

Stage: the clock stage, the repair after it and global routing of commit
36b75c2's clock step on route-05's placement (RTL 2486fa5; synthesis,
floorplan and placement copied unchanged), run as ``make cts cts_repair grt
FLOW_VARIANT=cts03 FLOW_UPSTREAM= FLOW_THREADS=4``. Cts-03 ran the port
register step with its old rule, which took the direction of a move from
the SS offset alone. Cts-03b ran the clock stage and the repair again with
the committed rule, and its global routing used the M6 adjustment of 0.1
that run grt-01 found (``runs/grt-01-m6-over-srams.rst``).

Cause
-----

Route-05's worst paths after its first routed round were clock gate
enables: the gate copies sit above a tree of their own, so their clock pins
arrived 81 to 111 ps (SS) before their flops, and the launching flops in the
late branches came later still. Eco-01 failed on the same kind of path by
11.1 ps. Cts-02 had shown that gates driving their flops directly take most
of that loss away, but it left 210 port registers under gates 20 to 27 ps
late at FF, because the port step only moved buffer leaves.

Fix
---

The gate step of cts-02 is now in the clock stage: groups spread wider than
40 um are split further, and each gate whose flops lie within 40 um loses
the buffers below it and becomes an ICGx5. The port step treats a gate that
drives its port registers as their leaf and feeds the gate's clock input
again, and it picks the direction from the middle of the SS and FF offsets,
since these groups sat on the mean at SS and late at FF::

    41 clock gates, 463 copies added
    491 of 504 clock gates drive their flops as ICGx5_ASAP7_75t_L, 2683 tree buffers removed
    504 gates on clk: flops 26 to 139 ps after the gate's clock pin, median 50
    u_tx_segmenter/spare_clk_split2: 36 port registers +33.6/+46.0 ps at SS/FF, now -20.8/+13.8 from net5620
    u_tx_segmenter/head_clk_split2: 36 port registers +6.3/+25.8 ps at SS/FF, now -14.3/+12.5 from clkdelay_27_net
    4 port register leaves, 6 clock gates fed again

One of the six gate groups (``head_clk_split1``) stays 21.3 ps late at FF,
because every feed that brings FF in pushes SS out by more. It is within the
47 ps limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-05
     - cts-03
     - cts-03b
   * - setup at SS after the tree repair
     - -31.3 ps, -356.8 ps in all
     - +0.2 ps
     - +0.2 ps
   * - hold at FF after the tree repair
     - +8.4 ps
     - +4.4 ps
     - +4.5 ps
   * - cells, cell area after the tree repair
     - 144,684, 20,936.3 um2
     - 143,122, 20,101.4 um2
     - 143,030, 20,091.8 um2
   * - M6 adjustment at global route
     - 0.25
     - 0.25
     - 0.1
   * - setup at SS, global route
     - -180.0 ps, -25,397.5 ps in all
     - -225.5 ps, -12,159.8 ps in all
     - -71.6 ps, -1,185.0 ps in all
   * - hold at FF, global route
     - -192.0 ps, -30,645.7 ps in all
     - -68.5 ps, -28,441.5 ps in all
     - -28.4 ps, -1,674.0 ps in all
   * - flop clock mean at global route, SS and FF
     - 802.9 ps, 460.1 ps
     - 730.8 ps, 420.8 ps
     - 678.4 ps, 381.6 ps
   * - flop clock spread at global route, SS late and FF early
     - 381.2 ps, 299.5 ps
     - 248.1 ps, 178.8 ps
     - 159.2 ps, 110.5 ps

The clock figures at global route come from ``flow/clock_detours.tcl`` on
each stage's database. With route-05's tree and the M6 adjustment of 0.1,
global routing gave -56.3 ps (-2,636.1 ps in all) and -27.3 ps of hold
(run grt-01), so the gate step halves the setup total at global route and
takes 125 ps off the flops' mean at SS.

Cts-03's worst path at global route (-225.5 ps) runs from
``u_tx_buffer/read_out_select[3]`` on the west strip's late branch, clocked
at 864.6 ps, into ``txr_data[215]`` under a gate copy clocked at 625.7 ps,
through a NAND2x1 with 535.8 ps of slew. The late branch hangs on
``clknet_4_8_0_clk_regs`` and ``clknet_5_16__f_clk_regs``, which global
routing detoured round the SRAMs, the cause that grt-01 removed. On
cts-03b the worst setup paths run inside the window tracker
(``rotate_unit[2]`` to ``aligned[374]``, -71.6 ps), and the worst hold paths
are the receive SRAMs' write pins (``write_row[2]`` into ``g_bank[7]``,
-28.4 ps at FF), both for the post-route repair.

Not run on cts-03 or cts-03b: detailed routing, the repair after routing
and sign-off. The SRAM clock pins still spread from -131 to +177 ps against
the flops' mean at SS at global route; the clock stage leaves them where the
builder put them.
