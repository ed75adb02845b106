# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The block is **not yet signed off as `walpole_arq-base`**. That needs one
`make signoff` of a clean checkout to pass, and none has yet on the current
flow. The best routed database so far, route-04b (RTL 2486fa5, flow
8fe6217, built by hand on route-04's databases), passed sign-off in full as
the variant `walpole_arq-r04b` with setup +5.2 ps at SS and hold +3.3 ps at
FF. Rebuild-04, `make signoff` of the current flow in a clean checkout,
reached sign-off on c0ba18a's final database and failed it on one setup
endpoint (-5.96 ps), one router marker, one V1 corner-spacing marker and the
recorded figures, with all 25 other checks and all our own checks passing
(`runs/rebuild-04-clean-checkout.rst`). 55c52d7 adds a last repair round
and query-driven passes over what the route leaves; the run goes on from
them. The RTL is frozen at 2486fa5. The kit-update ECO is a stage of the
flow; on route-04b it passed every sign-off check but setup (-11.1 ps at SS
on 4 endpoints, eco-01).

<img src="runs/route-04b-layout.png" width="240" alt="layout of route-04b">

Layout of run route-04b without its wiring: the 20 SRAM macros (blue, pins
on their inner edges), standard-cell density (grey), and the port registers
of host transmit (orange) and receive (purple) on the west edge and line
transmit (red) and receive (green) on the east edge.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | +5.2 ps at SS (worst `u_rx_deliver/fifo_count[0]` to a clock gate's enable), +118.6 ps at TT, +170.8 ps at FF; route-04: -38.4 ps on 110 input-port paths | sign-off of route-04b, 8fe6217 |
| hold, every corner and mode | no negative slack | +3.3 ps at FF (`host_rx_tready` into `ev_frame_aborted`), +8.3 ps at SS | sign-off of route-04b, 8fe6217 |
| shift mode, reset bound of 943 ps | no negative slack | setup +68.8 ps at SS, hold +3.3 ps at FF | sign-off of route-04b, 8fe6217 |
| placed setup, the trial-netlist target | no worse than -47 ps | -5.9 ps | route-02, 2486fa5 |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 | sign-off bench, 2486fa5 |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 2486fa5 |
| size | about 50,000 placed cells, 20 macros | **missed**: 124,672 cells synthesized, 130,252 placed, 163,823 routed, 20 macros; the window tracker, an inverter behind many flops and the hold buffers (specification, planned size) | route-04b, 2486fa5 |
| outline | 1.5 times as high as wide, 52% at start, 124,727 um2 within 1% | 288.36 by 432.54 um (124,727 um2), fixed in `flow/config.mk`, 51.96% at floorplan | sign-off of route-04b, 8fe6217 |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` on the final database (267 items pass) and `make pin-order` | route-04b, 8fe6217 |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141); all 16 shift through the final netlist (`make gate-scan`) | route-04b, 8fe6217 |
| SLVT share | at most 35% of cells | 20.47% (`make vt-share`) | route-04b, 8fe6217 |
| cells banned by the kit update | known before the ECO | 0 of 163,823 (`make banned-count`) | route-04b, 8fe6217 |
| kit update what-if | known before the ECO | +5.2 ps becomes -25.8 ps on 137 endpoints (23 bitmap scan, 114 other, no port path); SRAM read paths keep +66 ps; hold still passes; 861 cells on the failing paths, 0.53% of the cells; no banned cell | whatif-03 on route-04b, 8fe6217 |
| no unknown control output after reset | four-state run | passes on RTL and final netlist (`make gate-reset`) | route-04b, 8fe6217 |
| coverage | 90% of lines and branches | pass (99.7% lines, 99.1% branches on route-04) | sign-off of route-04b, 8fe6217 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20; survivors 93 and 107 proved equivalent (`make formal`) | sign-off of route-04b; formal-01, 2486fa5 |
| power | at the workload, typical corner | 189.5 mW, of which the clock network 22.4 mW | sign-off of route-04b, 8fe6217 |
| static IR drop | 2.5% per rail | pass with each bump's 16 um pad feeding its strap (1.66% on route-04); 2.71% on VDD with one point per bump | sign-off of route-04b; route-02 before its ECO |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | pass | sign-off of route-04b, 8fe6217 |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | pass: port skew 38.3 ps, clock slew 30.6 ps; insertion 668 ps at SS and 428 ps at FF, skew over all registers 146 ps; rebuild-02 **failed** on slew, 117.29 ps on 2,363 pins | sign-off of route-04b, 8fe6217; cts-04 on rebuild-02, 6500ea6 |
| slew, capacitance | Liberty's limits | pass (route-04: 6 pins over at SS) | sign-off of route-04b, 8fe6217 |
| hold buffers after the tree | as few as the paths need | 9,541 with the chains reordered by clock leaf, against 21,554 | route-05 against route-02, 8fe6217 |
| repeatability | one database for one input | the repair after the tree writes the same database byte for byte in three runs at two and eight threads | repeat-01, 8fe6217 |
| rebuild from a clean checkout | `make signoff` in one go | rebuild-02 ran 93f7ec5 from an empty `build/` through detailed routing and 6500ea6 after routing, then failed electrical (52 unbuffered ports) and clocks (slew) at sign-off; rebuild-04 (0f8e57e, then c0ba18a and 55c52d7) kept its stages up to placement by their input digests, ran from the clock stage to sign-off, and failed slack (-5.96 ps, 1 endpoint), routing (1 marker), drc (1 V1.S.2 marker) and record, 25 checks passing; it goes on from 55c52d7's last repair round (rebuild-01 ran route-02's flow in one go) | rebuild-01, 6ab3b02; rebuild-02, 93f7ec5 and 6500ea6; rebuild-04, c0ba18a |
| ECO onto the kit update | SIGNOFF PASS of `walpole_arq-eco` | **open**: SIGNOFF FAIL on route-04b, 28 checks passed, setup -11.1 ps at SS on 4 of 42,897 endpoints, hold +4.1 ps at FF (clock gate copy enable in the deliver unit); frozen logic, pins, pin order and outline pass; 0 banned cells of 164,116; SLVT 20.49%; SRAMs, reserved M7 tracks and die equal to the base's (`make eco-frozen`) | eco-01 on route-04b, bc5ef76 |
| ECO size | at most 5% of standard-cell instances change | 293 added, 114 resized, 11 moved, none removed: 0.26% (sign-off's goal) | sign-off of eco-01, bc5ef76 |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 27 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout, stage by stage as the Makefile lists them (synthesis, floorplan, placement, clock tree, repair after the tree, global and detailed routing, repair rounds after routing, a last repair round with a long route, passes over the router's and V1 corner violations, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks, then the same for the kit-update ECO; fails if any of them fails. A stopped run goes on from the stage, and in the repair after routing from the round, where it stopped |
| `make final`, `make views` | the flow up to the GDS, and the hand-off views (GDS, LEF, netlist, the SDC of each mode, and Liberty and SPEF at SS, TT and FF, the Liberty models timed without the constraints' driving cell and load); each stage reruns only when the content of its inputs or its command line changes, so the thread count is pinned at 12 (`FLOW_THREADS`) |
| `make gate-scan gate-reset gate-r6 gate-tests` | our scan shift through every chain of the final netlist, the four-state reset run on RTL and netlist, the core reset in mid-traffic on the netlist, and each of them failing on a bad input |
| `make pin-order vt-share banned-count whatif-classes report-tests kit-update-tests` | the pin order of the long edges into the integration notes, the SLVT share, the cells that the kit update bans, timing with the kit update's RC by path class, and the bad-input cases |
| `make formal`, `make formal-tests` | the SymbiYosys proofs that mutants 93 and 107 change no output, and the same proofs failing on reachable variants |
| `make layout-picture` | the layout picture of the final database without wiring: macros, cell density and port register groups |
| `make clock-detours` | each clock net's global route against the spanning tree of its pins, and the clock arrivals of flops, port registers and SRAMs against the flops' mean at SS and FF, on the global-route database |
| `make eco`, `make eco-views`, `make eco-signoff` | the kit-update ECO in `build/eco` on the base's final database (`ECO_START_VARIANT`, default `base`), its hand-off views, and `signoff run signoff/walpole_arq.toml -D variant=eco` with our own checks on it, among them `make eco-frozen` (SRAMs, reserved M7 tracks and die against the base) |
| `make bench`, `make model` | every bench run in Verilator as sign-off runs them; the Murphi protocol and pipeline models (about 6 minutes) |
| `python3 flow/kit_update.py` | the kit update under `build/kit_update/`: banned cells and M1 to M5 capacitance raised 12% |

Tools: the installed `signoff` command is the project's sign-off and is
required. So are Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, KLayout, SymbiYosys with
Z3 (`make formal`), NumPy in OpenROAD's Python (`make layout-picture`), and
the Debian packages `python3-pytest` and `rumur`, which `.ci/run` installs. `build/` holds
every result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with block format, protocol,
  pipelines, floorplan, clock tree and clocking, sizes and margins
- `doc/interface.rst`: ports, registers, resets and where requests meet
- `doc/design_review.rst`: the review table, R1 to R21
- `doc/integration.rst`: integration notes, with the pin order of the long
  edges and the hand-off views
- `runs/`: the run table and the records of deciding runs
- `signoff/pending`: every sign-off item that is not met, with its figure and
  reason

## Sign-off

`signoff run signoff/walpole_arq.toml -D variant=r04b --record` ran in full
on route-04b (RTL 2486fa5, flow 8fe6217) with an empty `signoff/pending`,
side by side with `make -k own-checks FLOW_VARIANT=r04b`, which is what
`make signoff` runs one after the other once the GDS is built. The verdict
was SIGNOFF PASS, 28 checks passed, and antenna, frozen, rebuilt, levels,
faults and record had nothing to judge. The run wrote its figures to
`runs/signoff.csv` beside route-04's. Our own checks all passed on its
database and netlist: the scan shift through all 16 chains, the four-state
reset on RTL and netlist, the R6 core reset, the bad-input cases, the SLVT
share (20.47%), the banned cells (0), the kit-update cases, the proofs of
mutants 93 and 107 and their bad inputs, and the floorplan and scan check
(267 items). Route-04b is built on route-04's databases by hand
(`runs/route-04b-post-route-round.rst`), so the base is not signed off until
one `make signoff` of a clean checkout of the flow passes.

## Closed

- Specification, interface specification, design review table and
  integration notes, with the clock tree, the RTL freeze, the pin order of
  both long edges (generated by `flow/pin_order.py` from the routed design)
  and the bumps that the IR figure assumes.
- RTL frozen at commit 2486fa5; the outline and pin order fixed with it, the
  die and core taken from `flow/config.mk`.
- The bench, coverage and mutants in CI; the protocol and pipeline models;
  mutant survivors 93 and 107 proved equivalent to the design by SymbiYosys
  (smtbmc on Z3, k-induction) at the outputs of the units that decide them,
  for every input after a reset in functional mode at 512 blocks
  (`make formal`, `runs/formal-01-mutant-survivors.rst`), and shown failing
  on reachable variants (`make formal-tests`).
- The placed timing target of the trial netlist: -5.9 ps at SS against
  -47 ps, in route-02's own placement.
- The flow, stage after stage as the Makefile lists them: synthesis, fixed
  floorplan with grid and scan swap, placement, clock trees with cloned clock
  gates that drive their flops, balanced flops and port registers near the
  mean at SS and FF on leaves or gates fed again (`flow/cts_ports.tcl`), the chains reordered by clock
  leaf and repair after the tree (`flow/scan_reorder.tcl`), global and
  detailed routing on M2 to M7 with every third M7 track left empty, repair
  rounds after routing (`flow/post_route.sh`), GDS and the hand-off views.
  Each stage saves its database and reruns only when its inputs' content
  changes.
- Port budgets in the flow's sessions as sign-off counts them: each repair
  shifts them to sign-off's reference register at each corner
  (`align_port_references`), and read route-04 at exactly sign-off's
  -38.4 ps and +6.1 ps.
- The post-route repair: long wires buffered beside their drivers, slew,
  capacitance and setup, surplus hold buffers out, hold in both test control
  states, every changed net timed on its placement estimate merged into the
  extraction, and only the touched nets routed again. One round on route-04
  gave route-04b, which passed sign-off in full.
- Resumable runs: each stage reruns only when its inputs' content changes,
  and the post-route stage keeps every finished round whose input and
  settings are unchanged, so a stopped `make signoff` goes on where it
  stopped.
- Repeatability of the repair after the tree: `optimize_mirroring` gave a
  different result on a database still in memory after the repairs, so it
  runs on the database read afresh (`flow/mirror.tcl`), and the stage now
  writes the same database in every run (`runs/repeat-01-mirroring.rst`).
- Hold buffers after the tree: 9,541 with the chains reordered, against
  21,554, and 11,880 fewer cells after that stage (route-05).
- The kit-update what-if by path class on a routed database
  (`make whatif-classes`, `runs/whatif-02-kit-update-classes.rst`), and the
  kit update found by query in the installed kit, stopping on a missing
  layer, table or cell (`make kit-update-tests`).
- The grid: no DRC class beyond a stock block's, and the static drop within
  2.5% for bumps with 16 um pads at 43.2 um per rail.
- Shift constraints: the APB outputs take the shift budget and the reset
  ports carry no input delay, so their one-cycle bound counts from the port;
  `flow/check_sdc.tcl` fails on constraints without the reset bound
  (`tests/cases/shift_without_reset_bound.sdc`).
- Our own checks on the final netlist and database, each seen to fail on a
  bad input (`make gate-tests`, `make report-tests`, `make check-flow-tests`,
  `make kit-update-tests`, `make formal-tests`), and the final stage's V1
  corner query on written cases (`make via-corner-tests`).

## Open

`signoff/pending` lists the ECO's setup miss on route-04b. Open are:

- Sign-off of `walpole_arq-base` from one `make signoff` of a clean
  checkout. Rebuild-04 (synthesis to placement kept by their input digests
  from an empty `build/` on 93f7ec5, the rest run on 0f8e57e and c0ba18a)
  went through four post-route rounds (extraction before each: -156.6,
  -15.6, -27.8 and -8.9 ps at SS) and a cleanup route that left 1 of 110
  router violations. Sign-off of that final database failed slack (-5.96 ps
  on `rotate_unit[0]` to `aligned[399]`, 1 of 43,355 endpoints), routing
  (that 1 marker), drc (1 V1.S.2 marker: a via on a clock gate copy's clock
  pin 18.4 nm from the cell's own V1, which the router's technology LEF
  does not forbid) and record (new figures); 25 checks and all our own
  checks passed (`runs/rebuild-04-clean-checkout.rst`). 55c52d7 adds
  `route_clean`, a last repair round to 20 ps of margin whose route runs
  up to 40 iterations (it read -6.0 ps, repaired to +12.5 ps on the merged
  parasitics, and routed with 0 violations), and passes in the final stage
  that route again the nets that the router's report names or that have a
  V1 cut too close to another (`flow/via_corners.py`, one in the whole
  die); one pass cleared that cut, leaving no router violation and no such
  corner. The sign-off of that final database with `--record` had passed
  20 checks, among them slack (setup +6.1 ps at SS, hold +0.6 ps at FF),
  drc and electrical, with routing, clocks, sdc and record still running at
  the time of writing; a second sign-off from the committed figures
  follows it.
- The worst setup paths after routing run through nets of several kilohms
  and through clock paths that share little of a tree about 600 ps deep at
  SS, so the rounds after routing take three or four tries
  (`runs/post-01-eco-route-and-estimates.rst`).
- The SRAM clock pins spread from -131 to +177 ps around the flops' mean at
  SS (cts-03b), and the trunk on M6 and M7 only crowded M6 further at
  global route.
- Size: 163,823 cells against about 50,000 planned (specification, planned
  size); the design is neither padded nor cut.
- The single-point IR figure (2.71% on VDD) is above the limit, so the pass
  depends on the chip's bumps having pads of at least 16 um over the M9
  straps, as the integration notes ask.
- The pclk scan chain (141 flops) cannot be within 10% of the clk chains.
- The proofs of mutants 93 and 107 cover functional mode at a window of 512
  blocks only.
- Known weaknesses: R19 in the design review (epoch after a reset of both
  domains), a 4-bit receive version that can wrap, and an acknowledge that
  commits in the decision cycle, which lets one block go out once more.
- The ECO onto the kit update: on route-04b it misses setup by 11.1 ps into
  a clock gate copy whose clock came 240 ps before its launching flop's
  (`runs/eco-01-kit-update-on-route-04b.rst`). It waits for the closing
  base to start from, and release 1.0 waits for both sign-offs.
