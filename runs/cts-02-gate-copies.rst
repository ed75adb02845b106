CTS-02: clock gate copies that drive their flops
================================================

Stage: the clock stage of commit 52edd0a with a trial gate step added to
``flow/cts.tcl`` (run ``gatebal``: ``make cts cts_repair grt
FLOW_VARIANT=gatebal FLOW_UPSTREAM=``), on route-05's placement. The clock
stage ran on four threads, the repair after it and global routing on three.
The step is not in the flow; this record keeps what it showed.

Cause
-----

The tree builder gives every gated net a tree of its own, two or three
BUFx24 levels even for 32 flops in a 13 um box. On route-05's repair after
the tree 397 gate copies had two levels below them and 24 had three, and
their flops arrived 81 to 111 ps after the copy's clock pin at SS (median
87 ps), 48 to 62 ps at FF. Every enable path loses that much. After the first
post-route round of route-05 the transmit queue's enables read -103.9 ps.
At the repair after the tree the same path still had +154 ps: about ten
hold buffers of that round and the routed clock (launching flop 742.8 to
796.0 ps, capturing gate 553.5 to 614.6 ps at SS) took it there. The hold
buffers on the path serve the functional inputs that share its first
segment (``u_tx_buffer/queue_valid[1]``, ``queue_valid[2]``,
``u_tx_segmenter/credit_return``), not the enables, which kept at least
48 ps of hold at FF on the round's extraction.

Trial
-----

Groups of flops spread wider than 40 um were split further at the gate split,
down to 12 flops. Once the tree was built, each gate whose flops lie within
40 um lost the buffers below it and became an ICGx5 (the clock pin load of
an ICGx1) that drives its flops itself, and the balancing then delayed the
gate's clock input instead::

    41 clock gates, 463 copies added
    491 of 504 clock gates drive their flops as ICGx5_ASAP7_75t_L, 2683 tree buffers removed
    504 gates on clk: flops 26 to 139 ps after the gate's clock pin, median 50
    round 6: flops from 612 to 734 ps, target 630

.. list-table::
   :header-rows: 1

   * - figure
     - route-05
     - cts-02
   * - setup at SS after the tree repair
     - -31.3 ps, -356.8 ps in all
     - -15.3 ps, -63.4 ps in all
   * - hold buffers after the tree
     - 9,541
     - 10,230
   * - cells, cell area after the tree
     - 144,684, 20,936.3 um2
     - 142,974, 20,091.2 um2
   * - gate enables at global route, setup at SS
     - -124.3 ps on 102 endpoints, -4,102.9 ps in all
     - -28.5 ps on 19 endpoints, -219.7 ps in all
   * - gate enables at global route, hold at FF
     - +64.0 ps
     - -98.7 ps on 4 endpoints
   * - setup at SS, global route
     - -180.0 ps, -25,397.5 ps in all
     - -184.6 ps, -6,683.9 ps in all
   * - hold at FF, global route
     - -192.0 ps, -30,645.7 ps in all
     - -145.1 ps, -68,452.8 ps in all

What it left
------------

- Global routing detoured two nets of the builder's branch to the transmit
  SRAMs to more than twice their half perimeter (``delaynet_37_clk``, 108 um
  of half perimeter in about 229 um of guides, ``delaynet_36_clk``, 92 um in
  about 235 um). Those SRAMs then arrive up to 169 ps after the flops' mean
  at FF, against 37 ps on route-05, which gives half the new hold total
  (637 SRAM pin endpoints, -33,351 ps), both worst paths at global route and
  the four failing enables of the read gate's copies. The branch is the
  builder's, and it changed because the split made 463 copies instead of 380.
  Route-05 had the same kind of detour on the west strip's branch
  (``clknet_5_17__leaf_clk_regs``), so the detours of clock nets at global
  route are the next thing to fix, whichever gate step is used.
- 210 port registers under six transmit segmenter gates arrive 20 to 27 ps
  after the mean at FF. The port step (``flow/cts_ports.tcl``) retimes only
  buffer leaves and passes them by, since their clock now comes straight
  from a gate.

Not run: a trial with only the buffer removal (to separate it from the finer
split), detailed routing, the repair after routing, GDS and sign-off. The
gate enable figures and the hold breakdown come from scratch sessions with
the stage's settings, whose hold totals lie within 7% of the stage summaries.

The step went into the flow with a port rule for gated port registers at
36b75c2 (``runs/cts-03-gates-drive-flops.rst``), and the detours of the
SRAM branch were traced to M6 over the SRAMs (``runs/grt-01-m6-over-srams.rst``).
