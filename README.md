# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The design is **not signed off**. Run route-03 (RTL commit 2486fa5, flow
commit 4632301) carried it to a routed, filled GDS with two ECO rounds on
the routed block, and `signoff run` ran on it in full. The verdict was
SIGNOFF FAIL: routing failed on four router markers at one M2 spot, whose pending row did not match the items' names when the run started (it does now), and clocks failed only because its clock-slew row had nothing left under it (the row is gone); slack and electrical were open, and every item that missed is a row of `signoff/pending` with its
figure and reason. `make signoff` has rebuilt the block from a clean checkout
in one go (run rebuild-01, at commit 6ab3b02). The RTL is frozen at commit
2486fa5. The tables below say what is closed and what is open, and every
figure names the run and commit that made it.

<img src="runs/route-03-second-eco.png" width="240" alt="routed layout">

Routed layout of run route-03 (RTL 2486fa5): transmit banks north, receive
banks south, each in columns around vertical channels, the descriptor macros
at the east ends, host pins west, line pins east, APB, scan, clocks and resets
south. The hatching is the M8 and M9 supply mesh.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | **-44 ps** after extraction, 37 endpoints, 0.42 ns in all (open; route-02: -71 ps on 152); TT and FF pass | sign-off of route-03, 4632301 |
| hold, every corner and mode | no negative slack | **-4.7 ps** at FF, 1 endpoint, a scan path (open; route-02: -0.8 ps) | sign-off of route-03, 4632301 |
| shift mode, reset bound of 943 ps | no negative slack | setup, the reset outputs and recovery pass at every corner since the reset ports count from the port (route-02 with the same constraints: +356, +56 and +673 ps at SS) | sign-off of route-03, 4632301 |
| placed setup, the trial-netlist target | no worse than -47 ps | -5.9 ps | route-02, 2486fa5 |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 | sign-off bench, 2486fa5 |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 2486fa5 |
| size | about 50,000 placed cells, 20 macros | **124,672** cells synthesized (within the 1.5 times 100,000 ceiling), 130,252 placed, 162,009 routed; 20 macros | route-03, 2486fa5 |
| outline | 1.5 times as high as wide, 52% at start | 1.500, 51.96% at floorplan, 56.3% routed | route-03, 2486fa5 |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` on the final database (267 items pass) and `make pin-order` | route-03, 4632301 |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141); all 16 shift through the final netlist (`make gate-scan`) | route-03, 4632301 |
| SLVT share | at most 35% of cells | 20.7% of placed cells (`make vt-share`) | route-03, 4632301 |
| cells banned by the kit update | known before the ECO | 0 (`make banned-count`) | route-03, 4632301 |
| kit update what-if | known before the ECO | -167.1 ps with the platform's RC, -230.1 ps with the update's (2,616 endpoints) | what-if on route-01, 891490c |
| no unknown control output after reset | four-state run | passes on RTL and final netlist (`make gate-reset`) | route-03, 4632301 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off of route-02, 2486fa5 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off of route-02, 2486fa5 |
| power | at the workload, typical corner | 189.2 mW | sign-off of route-03, 4632301 |
| static IR drop | 2.5% per rail | 1.51% on VDD and 1.66% on VSS with each bump's 16 um pad feeding its strap; 2.71% on VDD with one point per bump | sign-off of route-03; route-02 before its ECO, 2486fa5 |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | **4 markers** at one M2 spot between two window-tracker nets, a spacing and three end-of-line keep-outs (open); no open, short or wire outside the die; DRC passes (105,450 markers in 16 rules that stock blocks break too, which it does not judge, on 256 windows); LVS passes | sign-off of route-03, 4632301 |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | **60 ps** port skew at SS, 38 of 1,584 port registers over (open; route-02: 127 ps); clock slew within 60 ps at TT on every clock pin (route-02: one pin at 85 ps) | sign-off of route-03, 4632301 |
| slew, capacitance | Liberty's limits | **39 pins** over the slew limit at SS, 1 over capacitance (open; route-02: 61 and 3) | sign-off of route-03, 4632301 |
| rebuild from a clean checkout | `make signoff` in one go | flow, sign-off command and own checks ran in one go; SIGNOFF OPEN (26 passed, every miss under a pending row); the figures differ from route-02's, since detailed placement mirrors cells differently from run to run | rebuild-01, 6ab3b02 |
| ECO onto the kit update | signoff of the `eco` variant | not started (open) | |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 27 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout (synthesis, floorplan, placement, clock tree, repair, routing, two ECO rounds on the routed block, fill, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks; fails if any of them fails |
| `make final`, `make views` | the flow up to the GDS, and the hand-off views (LEF, netlist, SDC, SPEF, Liberty at SS, TT and FF); each stage reruns only when the content of its inputs or its command line changes, so the thread count is pinned at 8 (`FLOW_THREADS`) |
| `make gate-scan gate-reset gate-r6 gate-tests` | our scan shift through every chain of the final netlist, the four-state reset run on RTL and netlist, the core reset in mid-traffic on the netlist, and each of them failing on a bad input |
| `make pin-order vt-share banned-count whatif-rc report-tests` | the pin order of the long edges into the integration notes, the SLVT share, the cells that the kit update bans, timing with the kit update's RC, and the bad-input cases |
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

`signoff run signoff/walpole_arq.toml --record` ran in full on route-03 (RTL
2486fa5, flow 4632301), side by side with `make -k own-checks`, which is what
`make signoff` runs one after the other once the GDS is built. It passed 24
checks, among them parasitics, gatesim, equiv, crossings, drc, lvs, power
and ir. The verdict was SIGNOFF FAIL: routing failed on four markers at one
M2 spot, which had a pending row under a name that did not match the items
(`routing:rules` for `rules/...`; fixed), and clocks failed only because its
clock-slew row had nothing left under it (removed); the misses of slack and
electrical are rows of `signoff/pending`.
The run wrote `runs/signoff.csv`. antenna, frozen, rebuilt, levels and faults
had nothing to judge (no antenna rules in the kit, nothing frozen, no view
listed, no hardened block, no fault listed). Our own checks all passed on the
final database and netlist: the scan shift through all 16 chains, the
four-state reset on RTL and netlist, the R6 core reset, the bad-input cases,
the SLVT share, the banned cells and the floorplan and scan check.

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
  third M7 track left empty, an ECO on the routed block (port buffers, slew,
  setup and hold on the extracted SPEF, then a full detailed route again),
  a second ECO round on the extraction of that route (clock leaves for the
  late port registers, a buffer for the clock pin with too much slew, setup
  repairs that read the extraction of unchanged nets again after each round,
  delay buffers on the clock of two registers, hold), fill, GDS through the
  platform's layer map, and the hand-off views. Each stage saves its database
  and reruns only when its inputs' content changes.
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

- Setup at SS in functional mode: -44 ps on 37 endpoints (route-03), the
  worst in the window tracker's rotation into `aligned`. The cause of the gap
  between the ECO's estimates and sign-off is known: the resizer times the
  nets of the cells that it resizes or inserts on placement estimates, which
  read faster than the routed wires that those nets keep. The second round
  reads the extraction again after each repair, which took its own figure
  from -71 to -27.5 ps before routing; routed, sign-off reads -44 ps. Next:
  useful skew at the `aligned` registers and a repair that times changed
  nets on global routes.
- Hold: one scan path at -4.7 ps at FF, which the second round had left at
  +10 ps on estimates before routing.
- Slew and capacitance: 39 pins over the slew limit at SS, the worst at the
  inputs of the transmit buffer's long-wire repeaters (487 ps at `wire587`,
  479 ps at `wire600`), which neither round's repair mended, and 1 pin over
  capacitance by 0.23 fF.
- Port skew: 38 port registers more than 47 ps from the clk mean, worst
  60 ps (route-02: 127 ps). The second round gave them leaves of their own
  fed from earlier in the tree; on clock-wire estimates they came within
  21 ps of the mean, and routed they came 40 to 60 ps later than that. The
  next round moves the feed points on the extraction.
- Routing: the second round's detailed route stopped at its tenth iteration
  with four markers at one spot on M2 between two window-tracker nets. A
  stage that routes the nets in the router's report again is next.
- `make signoff` rebuilds the block, but not bit for bit: with the same
  inputs, command and thread count, detailed placement mirrors a few cells
  differently from run to run, so every stage from the repair after the tree
  on differs, and rebuild-01's setup after routing read -58.5 ps where
  route-02's read -71.4 ps. Route-03's second ECO round ran on route-02's own
  databases; a rebuild of commit 4632301 would run it on its own.
- Size: 162,009 cells against about 50,000 planned. The window tracker alone
  is about 50,000 cells at 512 blocks, every scan flop needs an inverter
  because the only scan flop has an inverted output, and 21,554 hold buffers
  went in after the tree, 15,400 of them in the repair with the test controls
  free, which sees the scan paths. Reordering the chains by clock leaf after
  the tree should remove many of those; it has not been tried.
- Apart from the port registers, the flops on the late leaves of the ungated
  tree's west branch still arrive 110 to 130 ps after the mean (route-02's
  extraction); the second ECO round moved only the port registers, since
  moving the branch took setup from the others.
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
