Runs
====

Hold, overflow and DRC are empty for runs that stopped before the clock tree
and routing stages. Cells count placed standard cells without taps, and
utilization counts cells, taps and macros over the core. Runs that were stopped
have no final report, so their cells are the netlist plus the buffers that the
log reports.

Cell area is the area of the standard cells and taps, without fill, decaps and
macros, as the summary of the run's last stage that changed cells counts it. It
is therefore the part of the utilization that is not macros. Route-04's
sign-off leaves the taps out and reads 22,135 um2 for the same database. For
synth-01 the area is the one that Yosys gives for the netlist, without taps and
before the scan flops replace the flops. The column is empty for runs that left
no summary.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
     - what changed
   * - synth-01-first-real
     - synthesis
     -
     -
     -
     -
     -
     - 119,546
     - 14,746
     -
     - first synthesis of the full RTL, arrays kept as registers
   * - place-01-timing-driven
     - global placement (stopped)
     -
     -
     -
     -
     -
     - 134,000
     -
     -
     - timing-driven placement, receive units stand-ins
   * - place-02-first-real
     - setup repair (stopped)
     - -856.6
     - -2,577,010
     -
     -
     -
     - 121,082
     -
     -
     - routability-driven placement, open-ended setup repair
   * - place-03-array-west
     - detailed placement (stopped)
     - -687.5
     - -1,648,452
     -
     -
     -
     - 121,040
     -
     -
     - array moved west, setup repair bounded
   * - place-04-columns
     - placement
     - -563.1
     - -1,630,778
     -
     -
     -
     - 121,332
     -
     - 53.17%
     - scan chains in columns, wider legalizer reach
   * - place-05-registered-verdict
     - placement
     - -321.1
     - -335,770
     -
     -
     -
     - 123,607
     - 17,740.8
     - 53.29%
     - RTL 0464f7f: registered CRC verdict, precomputed tracker masks, write credits, registered reset copy
   * - place-06-unit-resets
     - placement
     - -227.4
     - -327
     -
     -
     -
     - 124,402
     - 17,826.7
     - 53.32%
     - RTL 5d44864: a reset register per unit, a port reset synchronizer per long edge
   * - place-07-scan-recheck
     - placement
     - -110.1
     - -8,734
     -
     -
     -
     - 128,757
     - 18,296.3
     - 53.34%
     - RTL 71bf91c: scan recheck from leaf lookups, registered resync arm, local beat-2 enable
   * - place-08-onehot-rotation
     - placement
     - -101.0
     - -4,608
     -
     -
     -
     - 128,604
     - 18,509.8
     - 53.29%
     - RTL 905d0be: bitmap rotation from pre-decoded one-hot selects
   * - cts-01-trial-trees
     - repair after the tree, global routing
     - -361.9
     - -46,685
     - -2.4 ps at FF
     - 0
     -
     - 160,527
     - 22,073.7
     - 56.23%
     - on place-08: gate cloning, SRAM clock placement, gate clusters (trial 2 of three)
   * - route-01-first-pass
     - GDS and sign-off
     - -167.1
     - -17,510
     - -74.8 ps at FF
     - 0
     - 0 router markers; 519 deck markers beyond a stock block's
     - 156,652
     - 22,018.2
     - 56.00%
     - RTL 2486fa5 (frozen), flow f5ff00f: the first pass to GDS
   * - route-02-balanced-tree-eco
     - GDS and sign-off
     - -71.4
     - -2,594
     - -0.8 ps at FF
     - 0
     - 0 router markers; none beyond a stock block's
     - 161,230
     - 22,260.5
     - 56.20%
     - flow 5f9479b: six-row grid stacks and 10.8 um mesh, balanced flops, ECO on the routed block
   * - rebuild-01-clean-checkout
     - GDS and sign-off
     - -58.5
     - -6,035
     - -8.4 ps at FF
     - 0
     - 0 router markers; none beyond a stock block's
     - 161,685
     - 22,295.3
     - 56.23%
     - ``make signoff`` from a clean clone of 6ab3b02 (route-02's flow), in one go
   * - route-03-second-eco
     - GDS and sign-off
     - -43.9
     - -424
     - -4.7 ps at FF
     - not reported by the incremental global route
     - 4 router markers at one M2 spot; none beyond a stock block's in the deck
     - 162,009
     - 22,353.4
     - 56.27%
     - flow 4632301 on route-02's databases: shift reset constraints, second ECO round with clock leaves for late port registers
   * - route-04-merged-parasitics
     - GDS and sign-off
     - -38.4
     - -1,688
     - +6.1 ps at FF
     - not reported by the incremental global route
     - no router marker; none beyond a stock block's in the deck
     - 164,209
     - 22,549.6
     - 56.43%
     - flow 9d160fc on route-03's databases: third and fourth ECO rounds timed on the extraction with the changed nets' estimates merged in, routing only the touched nets
   * - route-04b-post-route-round
     - GDS and sign-off (SIGNOFF PASS)
     - +5.2
     - 0
     - +3.3 ps at FF
     - not reported by the incremental global route
     - no router marker; none beyond a stock block's in the deck
     - 163,823
     - 22,523.9
     - 56.41%
     - flow 8fe6217 on route-04's databases: one post-route round with the port budgets as sign-off counts them, 417 surplus hold buffers out
   * - route-05-new-flow
     - post-route round 2 (stopped)
     - -103.9
     - -3,446
     - -11.7 ps
     - 0 at global route
     - 0 router violations
     - 148,193
     - 21,377.5
     - 55.47%
     - flow 8fe6217 from route-02's placement: port leaves in the clock stage, chains reordered, one repair stage after routing; figures of the extraction after round 1's route
   * - cts-02-gate-copies
     - global route (trial)
     - -184.6
     - -6,684
     - -145.1 ps at FF
     - 0 at global route
     - not routed
     - 143,087
     - 20,115.3
     - 54.43%
     - commit 52edd0a with a trial gate step in the clock stage: gate copies drive their flops; not adopted
   * - grt-01-m6-over-srams
     - global route (trial)
     - -56.3
     - -2,636
     - -27.3 ps at FF
     - 0 at global route
     - not routed
     - 144,700
     - 20,941.1
     - 55.11%
     - commit d355adc on route-05's database after the tree repair, M6 adjustment 0.1 instead of 0.25
   * - cts-03-gates-drive-flops
     - global route (trial)
     - -225.5
     - -12,160
     - -68.5 ps at FF
     - 0 at global route
     - not routed
     - 143,138
     - 20,108.0
     - 54.43%
     - clock step of 36b75c2 with the port rule by SS offset, on route-05's placement: gates drive their flops, port registers move with their gate
   * - cts-03b (in cts-03-gates-drive-flops)
     - global route (trial)
     - -71.6
     - -1,185
     - -28.4 ps at FF
     - 0 at global route
     - not routed
     - 143,063
     - 20,098.3
     - 54.42%
     - clock step of 36b75c2 and M6 adjustment 0.1 of 93f7ec5, on route-05's placement
   * - eco-01-kit-update-on-route-04b
     - sign-off of the ECO (SIGNOFF FAIL, setup only)
     - -11.1
     - -33
     - +4.1 ps at FF
     - 
     - 0 router violations
     - 164,116
     - 22,593.3
     - 56.47%
     - commit bc5ef76, the kit-update ECO on route-04b: three post-route rounds on the update's RC; figures of sign-off of round 3's database
   * - post-01-eco-route-and-estimates
     - post-route round 2's route (trial)
     - -49.4
     - -3,560
     - -3.5 ps
     - 
     - 0 router violations
     - 144,489
     - 20,366.4
     - 54.64%
     - the changed route scripts of the commit after b81aeb5, by hand, on rebuild-02's round-2 repaired database: route of the touched nets with the nets round the stopping pin unrouted on the second try; extraction read by round 3's repair; cells and area of round 2's repair summary
   * - rebuild-02 (in post-01-eco-route-and-estimates)
     - final; partial sign-off runs: slack passed, electrical and clocks failed
     - +2.2
     - 0
     - +1.7 ps at FF
     - 0 at global route
     - 0 router violations after round 4's route
     - 144,640
     - 20,394.0
     - 54.66%
     - make signoff of a clean checkout: 93f7ec5 from an empty build/ through detailed routing, then 6500ea6 for the post-route stage; slack of sign-off's timing run (functional mode at SS and FF), cells and area of round 3's repair summary; electrical failed on 52 unbuffered ports, clocks on 117.29 ps of clock pin slew at TT (cts-04)
   * - rebuild-03 (in cts-04-gate-slew)
     - detailed route; stopped in post-route round 1
     - -48.8
     - -1,835
     - -28.7 ps at FF
     - 0 at global route
     - 0 router violations
     - 142,721
     - 20,091.2
     - 54.41%
     - make signoff of 853b0dc in rebuild-02's clean checkout, stages to the tree kept by digest: ports buffered after the tree; figures of global route; stopped because its tree is rebuild-02's (cts-04)
   * - rebuild-04 (in rebuild-04-clean-checkout)
     - make signoff of cbe7aa6: SIGNOFF PASS walpole_arq-base, 29 checks, and all our own checks
     - +6.1
     - 0
     - +0.6 ps at FF
     - 0 at global route
     - 0 router violations, drc passed (c0ba18a's cleanup route had left 1 routing marker and 1 V1.S.2 corner; route_clean and the final stage's one pass cleared them)
     - 144,147
     - 20,829.4
     - 55.02%
     - stages kept by digest in rebuild-02's clean checkout: synthesis to placement from 93f7ec5 (empty build/), clock stage to post-route rounds from 0f8e57e and c0ba18a (gate copies of at most 24 flops on ICGx8DC, ports buffered after the tree), route_clean and final from 55c52d7; global route -64.1 ps (-4,677), hold -11.7 ps at FF; extraction before rounds 1 to 4 -156.6, -15.6, -27.8 and -8.9 ps; route_clean's extraction -6.0 ps, +12.5 ps merged; sign-off of the final database: setup +6.1 ps at SS, hold +0.6 ps at FF, 183.1 mW, clock insertion 556.3 ps at SS, port skew 35.4 ps; cells and area of route_clean's summary (sign-off without taps: 20,415 um2)
   * - rebuild-05 (in rebuild-05-relaid-rtl)
     - signoff run --record of the final database: SIGNOFF FAIL walpole_arq-base, 25 passed, failed gatesim (power-up transfer at the first edge) and clocks (port skew 99.1 ps at SS)
     - +12.0
     - 0
     - +0.6 ps at FF
     - 0 at global route
     - 0 router violations
     - 143,216
     - 20,738.7
     - 54.95%
     - RTL 212ddd4 (control-block requests, periodic control block, registered port gates) from an empty build/ with the flow of rebuild-04, stopped once in post-route round 4; extraction before rounds 1 to 4: -135.9, -38.9, +2.1 and +9.3 ps, cleanup route +9.6 ps before its repair; cells and area of round 4's repair summary (sign-off without taps: 20,325 um2); IR 1.73%, 183.8 mW
   * - rebuild-06 (in rebuild-06-relaid-rtl)
     - post-route round 3, stopped in its route; build lost with the machine
     - -15.7
     - -58.0
     - -18.5 ps at FF
     - 0 at global route
     - 0 after detailed route, 37 and 16 after the routes of rounds 1 and 2
     - 142,480
     - 20,748.7
     - 54.95%
     - RTL 65ecc2e (power-on synchronizer on the stream handshakes, R32) from an empty build/ with the flow of 18bf41a (chain ends within 20 ps of their clock's mean, handshake gates at their pins); placement +0.2 ps; global route -45.2 ps (-1,809), hold -16.8 ps at FF; extraction before rounds 1 to 3: -129.5, -38.5 and -15.7 ps; WNS, TNS and hold of the extraction before round 3; cells and area of round 2's route summary; port registers within 43.8 ps of the flops' mean at global route (make clock-detours)
   * - rebuild-07 (in rebuild-07-replaced-machine)
     - post-route round 1, stopped after its hold repair
     - -129.5
     - -15,106.0
     - -15.4 ps at FF
     - 0 at global route
     - 0 router violations after detailed route
     - 140,685
     - 20,408.8
     - 54.67%
     - RTL 65ecc2e from an empty build/ with the flow of e5a9aae (rebuild-06's, with the post-route rounds' SPEF merge made faster and its output the same) on a replaced 2.0 GHz machine; every stage's figures up to the extraction before round 1 are rebuild-06's; WNS, TNS and hold of that extraction; cells and area of global route
