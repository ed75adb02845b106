# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The design is **not signed off**. Run route-04 (RTL commit 2486fa5, flow
commit 9d160fc) carried it to a routed, filled GDS with four ECO rounds on
the routed block, and `signoff run` ran on it in full. The verdict was
SIGNOFF FAIL, on two items only: setup at SS missed on 110 paths from input
ports, and slew on 6 pins. We had taken their pending rows out before the
run, expecting the fourth round to close them; they are rows of
`signoff/pending` again, with their figures and reasons. Hold, port skew,
clock slew, capacitance, routing (no router marker left), DRC, LVS, IR
drop and the functional checks passed. `make signoff` has rebuilt the block from a clean checkout
in one go (run rebuild-01, at commit 6ab3b02). The RTL is frozen at commit
2486fa5. The tables below say what is closed and what is open, and every
figure names the run and commit that made it.

<img src="runs/route-04-merged-parasitics.png" width="240" alt="routed layout">

Routed layout of run route-04 (RTL 2486fa5): transmit banks north, receive
banks south, each in columns around vertical channels, the descriptor macros
at the east ends, host pins west, line pins east, APB, scan, clocks and resets
south. The hatching is the M8 and M9 supply mesh.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | **-38 ps** after extraction, 110 endpoints, 1.69 ns in all, every one behind an input port (line_rx_data 70, host_tx_tdata and tkeep 17, line_tx_ready 12, host_rx_tready 11); no path between registers misses (open; route-03: -44 ps on 37, mostly in the window tracker); TT and FF pass | sign-off of route-04, 9d160fc |
| hold, every corner and mode | no negative slack | passes in both modes at SS, TT and FF, worst +6.1 ps at FF (route-03: -4.7 ps at FF) | sign-off of route-04, 9d160fc |
| shift mode, reset bound of 943 ps | no negative slack | setup, hold, the reset outputs and recovery pass at every corner | sign-off of route-04, 9d160fc |
| placed setup, the trial-netlist target | no worse than -47 ps | -5.9 ps | route-02, 2486fa5 |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 | sign-off bench, 2486fa5 |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 2486fa5 |
| size | about 50,000 placed cells, 20 macros | **124,672** cells synthesized (within the 1.5 times 100,000 ceiling), 130,252 placed, 164,209 routed; 20 macros | route-04, 2486fa5 |
| outline | 1.5 times as high as wide, 52% at start | 1.500, 51.96% at floorplan, 56.4% routed | route-04, 2486fa5 |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` on the final database (267 items pass) and `make pin-order` | route-04, 9d160fc |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141); all 16 shift through the final netlist (`make gate-scan`) | route-04, 9d160fc |
| SLVT share | at most 35% of cells | 20.4% of placed cells (`make vt-share`) | route-04, 9d160fc |
| cells banned by the kit update | known before the ECO | 0 of 164,209 (`make banned-count`) | route-04, 9d160fc |
| kit update what-if | known before the ECO | -167.1 ps with the platform's RC, -230.1 ps with the update's (2,616 endpoints) | what-if on route-01, 891490c |
| no unknown control output after reset | four-state run | passes on RTL and final netlist (`make gate-reset`) | route-04, 9d160fc |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off of route-04, 9d160fc |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off of route-04, 9d160fc |
| power | at the workload, typical corner | 189.6 mW | sign-off of route-04, 9d160fc |
| static IR drop | 2.5% per rail | 1.66% at most with each bump's 16 um pad feeding its strap; 2.71% on VDD with one point per bump | sign-off of route-04; route-02 before its ECO, 2486fa5 |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | pass: no router marker, open, short or wire outside the die (route-03: 4 markers at one M2 spot); DRC passes (106,110 markers in 16 rules that stock blocks break too, which it does not judge, on 256 windows); LVS passes | sign-off of route-04, 9d160fc |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | pass: every port register within 47 ps of the mean at SS, TT and FF (route-03: 38 over, worst 60 ps), clock slew within 60 ps | sign-off of route-04, 9d160fc |
| slew, capacitance | Liberty's limits | **6 pins** over the slew limit at SS, worst 372 ps, at transmit-buffer drivers whose own output slew is over (open); no capacitance miss (route-03: 39 and 1) | sign-off of route-04, 9d160fc |
| rebuild from a clean checkout | `make signoff` in one go | flow, sign-off command and own checks ran in one go; SIGNOFF OPEN (26 passed, every miss under a pending row); the figures differ from route-02's, since detailed placement mirrors cells differently from run to run | rebuild-01, 6ab3b02 |
| ECO onto the kit update | signoff of the `eco` variant | not started (open) | |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 27 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout, stage by stage as the Makefile lists them (synthesis, floorplan, placement, clock tree, repair after the tree, global and detailed routing, repair rounds after routing, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks; fails if any of them fails |
| `make final`, `make views` | the flow up to the GDS, and the hand-off views (LEF, netlist, SDC, SPEF, Liberty at SS, TT and FF); each stage reruns only when the content of its inputs or its command line changes, so the thread count is pinned at 8 (`FLOW_THREADS`) |
| `make gate-scan gate-reset gate-r6 gate-tests` | our scan shift through every chain of the final netlist, the four-state reset run on RTL and netlist, the core reset in mid-traffic on the netlist, and each of them failing on a bad input |
| `make pin-order vt-share banned-count whatif-classes report-tests kit-update-tests` | the pin order of the long edges into the integration notes, the SLVT share, the cells that the kit update bans, timing with the kit update's RC by path class, and the bad-input cases |
| `make formal`, `make formal-tests` | the SymbiYosys proofs that mutants 93 and 107 change no output, and the same proofs failing on reachable variants |
| `make layout-picture` | the layout picture of the final database without wiring: macros, cell density and port register groups |
| `make bench`, `make model` | every bench run in Verilator as sign-off runs them; the Murphi protocol and pipeline models (about 6 minutes) |
| `python3 flow/kit_update.py` | the kit update under `build/kit_update/`: banned cells and M1 to M5 capacitance raised 12% |

Tools: the installed `signoff` command is the project's sign-off and is
required. So are Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, KLayout, and the Debian
packages `python3-pytest` and `rumur`, which `.ci/run` installs. `build/` holds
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

`signoff run signoff/walpole_arq.toml --record` ran in full on route-04 (RTL
2486fa5, flow 9d160fc), side by side with `make -k own-checks`, which is what
`make signoff` runs one after the other once the GDS is built. It passed 26
checks, among them routing, clocks, parasitics, gatesim, equiv, crossings,
drc, lvs, power and ir.
The verdict was SIGNOFF FAIL, on setup at SS (110 input-port paths) and on
slew (6 pins): both rows had been taken out of `signoff/pending` before the
run and are back in it now. The run wrote `runs/signoff.csv`. antenna,
frozen, rebuilt, levels and faults had nothing to judge (no antenna rules in
the kit, nothing frozen, no view listed, no hardened block, no fault listed).
Our own checks all passed on the final database and netlist: the scan shift
through all 16 chains, the four-state reset on RTL and netlist, the R6 core
reset, the bad-input cases, the SLVT share (20.42%), the banned cells (0)
and the floorplan and scan check (267 items).

`make signoff` also ran from a clean clone of commit 6ab3b02, route-02's flow,
in one go (`runs/rebuild-01-clean-checkout.rst`): SIGNOFF OPEN with 26 checks
passed and every miss under a pending row, and our own checks all passed.

## Closed

- Specification, interface specification, design review table and
  integration notes, with the clock tree, the RTL freeze, the pin order of
  both long edges (generated by `flow/pin_order.py` from the routed design)
  and the bumps that the IR figure assumes.
- RTL frozen at commit 2486fa5.
- The bench, coverage and mutants in CI; the protocol and pipeline models.
- The placed timing target of the trial netlist: -5.9 ps at SS against
  -47 ps, in route-02's own placement.
- The back end to a routed, filled GDS: clock trees with cloned clock gates
  and the flops behind each gate balanced by delay buffers, repair after the
  tree at both corners, global and detailed routing on M2 to M7 with every
  third M7 track left empty, four ECO rounds on the routed block, fill, GDS
  through the platform's layer map, and the hand-off views. Each stage saves
  its database and reruns only when its inputs' content changes.
- The ECO rounds on the routed block: the first repairs on the extraction and
  routes again in full; the second gives the late port registers leaves of
  their own; the third and fourth time every change on the extraction with
  the placement estimate of the changed nets merged in
  (`flow/spef_merge.py`), because a net estimated alone after the extraction
  has been read keeps no parasitics, which had misled the first two rounds.
  The third round moved the late port leaves' feed points, delayed nine of
  the window tracker's `aligned` gate clones and six of the receive
  deliverer's, split 164 long wires and repaired; the fourth repairs data
  paths only. Both route only the nets they touched (`flow/eco_route.tcl`:
  2,185 and 2,218 nets, about 25 minutes a stage against 62 for a full
  route, no router violation).
- Hold in every mode and corner, port skew and clock slew, capacitance,
  routing, DRC, LVS and static IR drop pass at sign-off (route-04).
- `make signoff` from a clean checkout in one go (rebuild-01, commit
  6ab3b02): the flow, the sign-off command in full and our own checks, with no
  hand step (`runs/rebuild-01-clean-checkout.rst`).
- The grid: no DRC class beyond a stock block's, and the static drop within
  2.5% for bumps with 16 um pads at 43.2 um per rail.
- Shift constraints: the APB outputs take the shift budget, which closed the
  reset gating of `apb_pready` (route-01: -3.95 ns), and the reset ports
  carry no input delay, as in the functional mode, so their one-cycle bound
  counts from the port. With an input delay at the clocks' mean arrival the
  paths had started 714 ps late; route-02 timed with the new constraints meets
  the shift mode's setup (+356 ps), reset outputs (+56 ps) and recovery
  (+673 ps) at SS. `flow/check_sdc.tcl` counts an endpoint that only a path
  delay bounds as timed, and CI shows that it still fails on constraints
  without the reset bound (`tests/cases/shift_without_reset_bound.sdc`).
- The kit-update what-if: the script now times the extracted SPEF and matches
  sign-off exactly on route-01 (`runs/whatif-01-kit-rc.rst`).
- Our own checks on the final netlist and database, each seen to fail on a
  bad input (`make gate-tests`, `make report-tests`, `make check-flow-tests`).

## Open

Every sign-off item that fails is a row of `signoff/pending`. In short:

- Setup at SS in functional mode: -38 ps on 110 endpoints (route-04), every
  one behind an input port (`line_rx_data`, `host_tx_tdata` and `tkeep`,
  `line_tx_ready`, `host_rx_tready`); no path between registers misses.
  The constraints count the port budgets from the register that arrives
  nearest the clock's mean when they are read. Sign-off loads one corner at
  a time and picks that register at each, while the ECO sessions load both
  corners and picked another, so the rounds saw these paths with more room
  than sign-off, and the fourth round's port hold repair, which assumed the
  reference 12 ps later, added delay buffers on them. Next: time the ports
  in the ECO rounds from sign-off's own choice at each corner and take out
  the surplus hold buffers on those inputs.
- Slew: 6 pins over the 320 ps limit at SS, worst 372 ps, at the outputs of
  transmit-buffer drivers whose own slew is over and at the inputs of the
  buffers that split their wires halfway. Next: a buffer beside the driver
  for such nets.
- `make signoff` rebuilds the block, but not bit for bit: with the same
  inputs, command and thread count, detailed placement mirrors a few cells
  differently from run to run, so every stage from the repair after the tree
  on differs, and rebuild-01's setup after routing read -58.5 ps where
  route-02's read -71.4 ps. Route-03's second ECO round ran on route-02's own
  databases, and route-04's third and fourth rounds ran on route-03's; a
  rebuild of commit 9d160fc would run every round on its own databases.
- Size: 164,209 cells against about 50,000 planned. The window tracker alone
  is about 50,000 cells at 512 blocks, every scan flop needs an inverter
  because the only scan flop has an inverted output, and 21,554 hold buffers
  went in after the tree, 15,400 of them in the repair with the test controls
  free, which sees the scan paths. Reordering the chains by clock leaf after
  the tree should remove many of those; it has not been tried.
- Apart from the port registers, the flops on the late leaves of the ungated
  tree's west branch still arrive 110 to 130 ps after the mean (route-02's
  extraction); the ECO rounds moved only the port registers and delayed the
  gated branches whose setup wanted it.
- The single-point IR figure (2.71% on VDD) is above the limit, so the pass
  depends on the chip's bumps having pads of at least 16 um over the M9
  straps, as the integration notes ask.
- The pclk scan chain (141 flops) cannot be within 10% of the clk chains.
- Mutant survivors 93 and 107 (control logic): by reading the RTL, no input
  reaches an output through either (an idle-only issue beat, and a tag queue
  that never holds two), so no test can catch them; they are not proved
  equivalent.
- Known weaknesses: R19 in the design review (epoch after a reset of both
  domains), a 4-bit receive version that can wrap, and an acknowledge that
  commits in the decision cycle, which lets one block go out once more.
- The ECO onto the kit update is not started.
