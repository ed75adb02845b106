# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The current RTL (commit 65ecc2e, unchanged up to this commit) is **not
signed off**: no layout of it has finished. It holds the mends of the
control-block and port-handshake defects (design review, R22 to R28, first
laid out in rebuild-05) and of the power-up state of the four stream
handshakes (R32), which each handshake now also takes from a power-on
synchronizer of `rst_n | presetn`. The flow changed three times since
rebuild-05: at 56d820a scan reorder stopped ending a chain on a flop more
than 20 ps from its clock's mean, which was the cause of rebuild-05's port
skew miss; at 18bf41a placement moves the gates of the four stream
handshakes to their pins; and at e5a9aae the post-route rounds merge their
parasitics faster, with the same result.

Rebuild-06 laid out 65ecc2e with the flow of 18bf41a and stopped in the
route of its post-route round 3 (`runs/rebuild-06-relaid-rtl.rst`); its
build was lost with the machine. Rebuild-07 lays out the same RTL again
from an empty `build/` in a clean checkout at e5a9aae (`make final`, twelve
threads, `runs/rebuild-07-replaced-machine.rst`). On this machine every
stage takes 1.5 to 2.2 times as long as before. Its figures up to global
route are rebuild-06's to the last digit: +0.2 ps at SS with no failing
endpoint after placement, -45.2 ps at SS and hold -16.8 ps at FF at global
route with no overflow. It routed with 0 router violations, and the
extraction before post-route round 1 read -129.5 ps at SS and hold -15.4 ps
at FF, as rebuild-06's did; the round's repair brought setup to +4.2 ps and
hold to -6.8 ps after its two hold passes, on its merged parasitics, and the run was stopped in that
round by the end of a session. At global route of rebuild-06, every port
register lay within 43.8 ps of the flops' mean at SS and FF (`make
clock-detours`, our own estimate on global-route parasitics; sign-off's
port skew runs on the final database). Rebuild-07 has no final database or
sign-off yet; `make final` goes on from the round where it stops.

The last finished layout is rebuild-05, of RTL 212ddd4
(`runs/rebuild-05-relaid-rtl.rst`). Its `signoff run` at a894fa8 gave
**SIGNOFF FAIL** with 25 checks passed and two failed:

- `gatesim`: with flops powered up at 1 or at random, a stream handshake is
  high at the first `clk` edge after power-up (R32);
- `clocks`: port skew 99.1 ps at SS against 47.15 ps, on 9 of 1,584 port
  registers, all of them scan chain heads on a late branch.

The gate-level runs of the final netlist and the port skew are rows of
`signoff/pending`, which describe rebuild-05 and give the commits that mend
them; the gate-level runs of the current RTL's synthesized netlist pass. The last sign-off that passed, `walpole_arq-base`
from `make signoff` at cbe7aa6 (rebuild-04), was of the layout of 2486fa5
and no longer describes the design. The kit-update ECO (`walpole_arq-eco`)
has not passed on any layout of the current RTL or of 212ddd4.

<img src="runs/rebuild-05-layout.png" width="240" alt="layout of rebuild-05">

Layout of rebuild-05, without its wiring or supply mesh: the 20 SRAM
macros (blue, with their pins on the inner edges), the standard-cell
density (grey), and the port registers of host transmit (orange) and
receive (purple) on the west edge and of line transmit (red) and receive
(green) on the east edge. It keeps rebuild-04's outline, macro places and
pin order, as rebuild-06 and rebuild-07 do.

## Targets and results

The column of the current RTL gives what has run on 65ecc2e: the RTL
checks of `signoff run --only lock,design,bench,coverage,mutants` at
e5a9aae in a clean clone (the CI command), `signoff run --only gatesim`
on rebuild-06's synthesized netlist, and the stages of rebuild-06 up to
its stop in post-route round 3, which rebuild-07 repeats.
Rebuild-05's figures come from `signoff run --record` of its final
database at a894fa8; rebuild-04's are those of the previous RTL's
signed-off layout.

| target | requirement | current RTL 65ecc2e (rebuild-06 up to post-route round 3) | rebuild-05, RTL 212ddd4, sign-off at a894fa8 | rebuild-04, RTL 2486fa5, sign-off at cbe7aa6 |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | -38.5 ps at SS on the extraction before post-route round 2 (`rotate_unit[3]` to `aligned[363]`), repaired to +2.8 ps in the round's estimate; final not yet | +12.0 ps at SS (`u_window_tracker/rotate_unit[2]` to `aligned[370]`), +164.6 ps at FF | +6.1 ps at SS, +140.0 ps at TT, +190.6 ps at FF |
| hold, every corner and mode | no negative slack | -21.5 ps at FF on the extraction before post-route round 2, repaired to 0.0 ps in the round's estimate; final not yet | +0.6 ps at FF, +15.8 ps at SS | +0.6 ps at FF, +12.0 ps at TT, +23.2 ps at SS |
| shift mode, reset bound of 943 ps | no negative slack | not yet | setup +359.0 ps at SS, hold +0.6 ps at FF | setup +66.6 ps at SS, hold +0.6 ps at FF |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 (bench) | 4.0 and 4.0 (bench) | 4.0 and 4.0 (bench) |
| gate-level runs | every bench run on the synthesized and final netlists, flops powered up at 0, 1 and random | synthesized netlist: all 12 runs pass from every start; final netlist: not yet | **fails**: every run, at the first clk edge after power-up (R32) | pass |
| power-up handshakes | no port takes a transfer while the logic behind it is in reset, from a random start | `make powerup-test` passes (all ones and 8 random starts); 6 of its 9 starts fail on 212ddd4 | fails (gate-level runs) | gate-level runs pass |
| NACK to reissue | at most 14 cycles | 12 in each of 8 phases (bench `latency`) | 12 | 12 |
| control blocks | due rules of the specification, Slot decisions | bench runs `frames`, `loss`, `window` and `idle` pass; each fails on 2486fa5 | the same runs pass | not met (R22 to R25) |
| stream handshakes in a core reset | no port takes a transfer while the logic behind it is in reset | `make handshake-check` passes (each handshake from clk registers, and from power-on synchronizers cleared only while both resets are low); fails on 2486fa5 | passes | not met (R26) |
| size | about 50,000 placed cells, 20 macros | **missed**: 123,276 cells synthesized, 128,976 placed, 142,201 after post-route round 1, 20 macros. Causes: the window tracker, an inverter behind many flops, and the hold buffers (specification, planned size) | 124,172 synthesized, 129,816 placed, 143,216 routed | 124,652, 130,252 and 144,147 |
| outline | 1.5 times as high as wide, 52% at start, 124,727 um2 within 1% | 288.36 by 432.54 um, 51.88% at floorplan | the same outline, 51.92% | the same outline, 51.96% |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | 99.7%, 99.1% | 99.7%, 99.1% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 15 of 20 in control; survivors 92 and 110 proved equivalent (`make formal`), 95, 105 and 107 open | the same | 30 of 30, 18 of 20 |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141) at placement | the same | the same, all 16 shift through the final netlist (`make gate-scan`) |
| SLVT share, banned cells, kit-update what-if | at most 35%; known before the ECO | not yet | not measured | 22.45%; 0 banned; -29.2 ps at SS on 184 endpoints with the kit update's RC |
| power, static IR drop | at the workload, typical corner; 2.5% per rail | not yet | 183.8 mW at TT; 1.73% on VDD (12.1 mV), 1.71% on VSS | 183.1 mW; 1.44% (10.1 mV) with 16 um bump pads |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | detailed route 0 violations, no overflow at global route; round 1's route left 37; DRC and LVS not yet | 0 router violations, 0 opens or shorts, drc and lvs passed | 0 router violations, 0 judged DRC markers |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | at global route, port registers from -34.0 to +34.8 ps of the flops' mean at SS and -22.6 to +43.8 ps at FF (`make clock-detours`, our estimate); sign-off's check not yet | **fails**: port skew 99.1 ps at SS (9 scan chain heads over, worst `u_counters/count[289]`), clock slew 36.2 ps | port skew 35.4 ps at SS, clock slew 45.2 ps |
| ECO onto the kit update | SIGNOFF PASS of `walpole_arq-eco`, at most 5% of cells changed | not yet | started and stopped in its post-route rounds | not run; on route-04b, setup -11.1 ps at SS on 4 endpoints (eco-01, bc5ef76) |
| rebuild from a clean checkout | `make signoff` in one go | rebuild-06 and rebuild-07 started from an empty `build/` in a clean checkout, at 18bf41a and e5a9aae; `make final`, not yet `make signoff` | started from an empty `build/`, stopped once and resumed; `signoff run` by hand | stages kept by digest from earlier runs |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 29 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the power-up test (`make powerup-test`), the flow through global placement with `signoff run --early` and the floorplan and scan checks, the stream handshake check, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout, stage by stage as the Makefile lists them (synthesis, floorplan, placement, clock tree, repair after the tree, global and detailed routing, repair rounds after routing, a last repair round with a long route, passes over the router's and V1 corner violations, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks, then the same for the kit-update ECO; fails if any of them fails. A stopped run goes on from the stage, and in the repair after routing from the round, where it stopped |
| `make final`, `make views` | the flow up to the GDS, and the hand-off views of the base and of the kit-update ECO (GDS, LEF, netlist, the SDC of each mode, and Liberty and SPEF at SS, TT and FF, each Liberty model in a session of its own, timed on the extraction and without the constraints' driving cell and load; `make variant-views` writes one variant's); each stage reruns only when the content of its inputs or its command line changes, so the thread count is pinned at 12 (`FLOW_THREADS`) |
| `make gate-scan gate-reset gate-r6 gate-tests` | our scan shift through every chain of the final netlist, the four-state reset run on RTL and netlist, the core reset in mid-traffic on the netlist, and each of them failing on a bad input |
| `make pin-order vt-share banned-count whatif-classes report-tests kit-update-tests` | the pin order of the long edges into the integration notes, the SLVT share, the cells that the kit update bans, timing with the kit update's RC by path class, and the bad-input cases |
| `make formal`, `make formal-tests` | the SymbiYosys proofs that mutants 92 and 110 change no output, and the same proofs failing on reachable variants |
| `make layout-picture` | the layout picture of the final database without wiring: macros, cell density and port register groups |
| `make clock-report` | clock insertion and its spread over flops, port registers, SRAMs and all registers of the final database at SS, TT and FF, one corner per process |
| `make clock-detours` | each clock net's global route against the spanning tree of its pins, and the clock arrivals of flops, port registers and SRAMs against the flops' mean at SS and FF, on the global-route database |
| `make eco`, `make eco-views`, `make eco-signoff` | the kit-update ECO in `build/eco` on the base's final database (`ECO_START_VARIANT`, default `base`), its hand-off views alone, and `signoff run signoff/walpole_arq.toml -D variant=eco` with our own checks on it, among them `make eco-frozen` (SRAMs, reserved M7 tracks and die against the base) |
| `make handshake-check`, `make handshake-check-tests` | each stream handshake output (`host_tx_tready`, `host_rx_tvalid`, `line_tx_valid`, `line_rx_ready`) traced in the synthesized netlist to clk registers without an asynchronous reset and to no input port, and the same check failing on a bad design |
| `make unit_cb`, `make unit-rx`, `make unit-txc`, `make unit_txd` | the unit benches of the control builder and registers, the receive path, the transmit control and the transmit data path |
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
- `doc/design_review.rst`: the review tables, R1 to R32, with the open weaknesses
- `doc/integration.rst`: integration notes, with the pin order of the long
  edges and the hand-off views
- `runs/`: the run table and the records of deciding runs
- `signoff/pending`: every sign-off item that is not met, with its figure and
  reason

## Sign-off

No layout of the current RTL has a sign-off yet. The last sign-off run,
`signoff run signoff/walpole_arq.toml --record` of rebuild-05's final
database (RTL 212ddd4), at a894fa8 in a clean checkout, gave

    FAIL  gatesim      0 of 24 items passed
    FAIL  clocks       13 of 16 items passed
    SIGNOFF FAIL walpole_arq-base (not signed off): 25 passed; failed: gatesim, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record's figures are in `runs/signoff.csv`. Our own checks have not
run on rebuild-05's database and netlist.

On the current RTL, `.ci/run` at e5a9aae in a clean clone, with an empty
HOME, passed (53 minutes beside rebuild-07's clock stage); its functional
checks gave

    PASS  lock, design (14 items), bench (16), coverage (3), mutants (2)
    SIGNOFF PARTIAL walpole_arq-base (not signed off): 5 passed

and `signoff run --only gatesim` on rebuild-06's synthesized netlist
passed all 12 of its synthesized-netlist items (every bench run from all
ones and three random starts); its final-netlist item cannot run before
the final database exists:

    OPEN  gatesim      12 of 13 items passed, 193 s

The last full sign-off that passed, of the RTL 2486fa5, was `make signoff`
in a clean checkout at cbe7aa6 (rebuild-04):

    SIGNOFF PASS walpole_arq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks all passed on that database and netlist
(`runs/rebuild-04-clean-checkout.rst`). It stands for the outline, the
floorplan and most of the flow that rebuild-06 and rebuild-07 reuse, not
for the current design.

## Closed

- In the RTL, tested there but not yet in a signed-off layout: the
  control-block and handshake defects of the frozen RTL (design review,
  R22 to R28, at 212ddd4): a NACK or acknowledge request clears only on a
  block snapshotted after it, builds run back to back, the first block
  without the restart flag is built after the clear, a far end's restart
  block is answered at once, a control block goes every acknowledge
  interval whatever the receive state, and the four stream handshakes are
  gated by registers. The bench runs `frames`, `loss`, `window` and `idle`,
  `make depth-test` and `make handshake-check` test them, and each fails on
  2486fa5. The power-up state of those gates (R32, at 65ecc2e): each
  handshake is also gated by a power-on synchronizer of `rst_n | presetn`
  that clears at once while both resets are low; `make powerup-test` tests
  it and fails on 212ddd4, and the synthesized netlist passes sign-off's
  gate-level runs.
- Specification, interface specification, design review tables and
  integration notes, with the clock tree, the RTL freeze, the pin order of
  both long edges (generated by `flow/pin_order.py` from the routed design)
  and the bumps that the IR figure assumes.
- The bench, coverage and mutants in CI; the protocol and pipeline models;
  mutant survivors 92 and 110 proved equivalent to the design by SymbiYosys
  (smtbmc on Z3, k-induction) at the outputs of the units that decide them,
  for every input after a reset in functional mode at 512 blocks
  (`make formal`, `runs/formal-01-mutant-survivors.rst`, where the same
  mutations carry the frozen RTL's numbers 93 and 107), and shown failing
  on reachable variants (`make formal-tests`).
- The placed timing target of the trial netlist: -5.9 ps at SS against
  -47 ps, in route-02's own placement.
- The flow, stage after stage as the Makefile lists them: synthesis, fixed
  floorplan with grid and scan swap, placement with the gates of the four
  stream handshakes moved to their pins (`flow/place.tcl`), clock trees with cloned clock
  gates that drive their flops, balanced flops and port registers near the
  mean at SS and FF on leaves or gates fed again (`flow/cts_ports.tcl`), the chains reordered by clock
  leaf, with their ends only on flops within 20 ps of their clock's mean, and repair after the tree (`flow/scan_reorder.tcl`), global and
  detailed routing on M2 to M7 with every third M7 track left empty, repair
  rounds after routing (`flow/post_route.sh`), a last repair round with a
  long route (`flow/route_clean.sh`), passes in the final stage over what
  the router leaves (`flow/final.sh`), the GDS and the hand-off views.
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
  21,554, and 11,880 fewer cells after that stage (route-05). Rebuild-04's
  final database holds 9,557, against about 21,500 in route-04.
- The kit-update what-if by path class on a routed database
  (`make whatif-classes`, `runs/whatif-02-kit-update-classes.rst`). On the
  base of rebuild-04 it reads -29.2 ps at SS on 184 endpoints, on 1,639 cells and
  no banned cell (`runs/rebuild-04-clean-checkout.rst`). Also closed: the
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

`signoff/pending` lists the items that failed in the sign-off of
rebuild-05, the last finished layout, and that the current RTL has not yet
passed: the gate-level runs of the final netlist and port skew. Open are:

- A layout of the current RTL and its sign-off: rebuild-06 (RTL 65ecc2e,
  flow 18bf41a) was lost with its machine in post-route round 3, and
  rebuild-07 (the same RTL, flow e5a9aae) has not reached its final
  database. Until one passes, neither mend below is shown in a layout.
- The power-up state of the stream handshakes (`gatesim` on rebuild-05):
  the `port_open` registers that gate the four stream handshakes had no
  reset and closed only at the first `clk` edge with `rst_n` low, so from
  an unknown power-up state a handshake could be high at that edge. Mended
  in the RTL at 65ecc2e (design review R32); its synthesized netlist passes
  the gate-level runs, its final netlist has not run.
- Port skew (`clocks` on rebuild-05): 99.1 ps at SS on 9 of 1,584 port
  registers, the worst `u_counters/count[289]`. The nine are scan chain
  heads: the registers behind `scan_in` count as port registers, and scan
  reorder took the free flop nearest each south-edge scan pin, on a late
  south-west branch that the clock stage does not balance. Mended in the
  flow at 56d820a; rebuild-07 lays it out.
- Our own checks on a final database and netlist of the current RTL (scan
  shift, four-state reset, R6 core reset, SLVT share, banned cells,
  floorplan and scan check), and its hand-off views.
- The ECO onto the kit update on a layout of the current RTL, its sign-off and views, and
  `signoff run --release` of both variants, which is release 1.0. The ECO
  has passed on no base so far. On route-04b (RTL 2486fa5) it missed setup
  by 11.1 ps into a clock gate copy whose clock came 240 ps before its
  launching flop's (`runs/eco-01-kit-update-on-route-04b.rst`).
- Control mutants 95 and 107 (the control builder's `ctl_ready` held high
  after a sent block, and set out of a unit reset) and 105 (`nack_in_held`
  kept through a unit reset) survive the bench. They still need a better
  test or, where no port can show them, a proof.
- Rebuild from an empty `build/` in one uninterrupted `make signoff`:
  rebuild-05 began from an empty `build/` but was stopped once and went on
  from its first unfinished post-route round, and rebuild-07 runs `make
  final` with `signoff run` to follow. On the replaced machine the stages
  from synthesis to detailed routing alone took 247 minutes (rebuild-07),
  and post-route round 1 ran more than 80 minutes without reaching its
  route. Rebuild-07 repeated rebuild-06 exactly up to the
  extraction before round 1, its detailed route included; the routes of
  the post-route rounds have not been shown to repeat exactly.
- Port registers near the flops' mean still need a few hold buffers each
  at FF. The constraints' 5% derates on two clock paths of about 360 ps
  add about 40 ps to the hold that the 0 ps minimum input delay asks for
  (rebuild-04, `line_rx_data[84]`: 4 buffers, +8.1 ps at FF).
- The worst setup paths after routing, the window tracker's rotator
  select, need repair rounds after routing and a last round with a
  40-iteration route to close (rebuild-04 and rebuild-05). The tree's
  insertion is 556 ps at SS in rebuild-04, and its registers spread over
  150 ps.
- The SRAM clock pins sat about 50 ps after the flops' mean at SS in
  rebuild-04 (618.5 against 568.4 ps). The trunk on M6 and M7 only crowded
  M6 further at global route (cts-03b).
- Size: 143,216 routed cells in rebuild-05 and 128,976 placed in rebuild-06
  and rebuild-07,
  against about 50,000 planned
  (specification, planned size). The design is neither padded nor cut.
- The single-point IR figure (2.71% on VDD, route-02) is above the limit, so
  the pass depends on the chip's bumps having pads of at least 16 um over
  the M9 straps, as the integration notes ask.
- The pclk scan chain (141 flops) cannot be within 10% of the clk chains.
- The proofs of mutants 92 and 110 cover functional mode at a window of 512
  blocks only.
- Known weaknesses (design review, open weaknesses, and the specification):
  - R19, the epoch after a reset of both domains;
  - R29, acknowledges only at the acknowledge interval, so a single loss
    stops new data for about 100 slots at the default interval;
  - R30, blocks lost at the end of a burst are recovered by the timer, and
    after a far-end restart such reissues can be dropped with their hold-off
    armed;
  - R31, a core reset in mid-block makes the far end drop our first restart
    block, so the restart waits one acknowledge interval;
  - an acknowledge that commits in the decision cycle, which lets one block
    go out once more.
  - R32's mend holds the handshakes low from power-up only where both
    resets are low together before the first `clk` edge, as the interface
    asks (Resets); a power-up with one reset high leaves the handshake
    gates at their power-up state until that reset falls.
