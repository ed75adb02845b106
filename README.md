# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The design is **not signed off**. Run route-02 (RTL commit 2486fa5, flow
commit 5f9479b) carried it to a routed, filled GDS with a timing ECO on the
routed block, and `signoff run` ran on it in full. The verdict was SIGNOFF
FAIL, on slack, with clocks and electrical open, and every item that missed
is now a row of `signoff/pending` with its figure and reason. The RTL is frozen at
commit 2486fa5. The tables below say what is closed and what is open, and
every figure names the run and commit that made it.

<img src="runs/route-02-balanced-tree-eco.png" width="240" alt="routed layout">

Routed layout of run route-02 (RTL 2486fa5): transmit banks north, receive
banks south, each in columns around vertical channels, the descriptor macros
at the east ends, host pins west, line pins east, APB, scan, clocks and resets
south. The hatching is the M8 and M9 supply mesh.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | **-71 ps** after extraction, 152 endpoints (open); TT and FF pass | sign-off of route-02, 2486fa5 |
| hold, every corner and mode | no negative slack | **-0.8 ps** at FF, 1 endpoint (open) | sign-off of route-02, 2486fa5 |
| shift mode, reset bound of 943 ps | no negative slack | **-359 ps** setup (114 endpoints), -659 ps to `line_tx_valid` (4), -41 ps recovery (2) on the reset bypass paths (open) | sign-off of route-02, 2486fa5 |
| placed setup, the trial-netlist target | no worse than -47 ps | -5.9 ps | route-02, 2486fa5 |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 | sign-off bench, 2486fa5 |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 2486fa5 |
| size | about 50,000 placed cells, 20 macros | **124,672** cells synthesized (within the 1.5 times 100,000 ceiling), 130,252 placed, 161,230 routed; 20 macros | route-02, 2486fa5 |
| outline | 1.5 times as high as wide, 52% at start | 1.500, 51.96% at floorplan, 56.2% routed | route-02, 2486fa5 |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` on the final database (267 items pass) and `make pin-order` | route-02, 2486fa5 |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141); all 16 shift through the final netlist (`make gate-scan`) | route-02, 2486fa5 |
| SLVT share | at most 35% of cells | 19.9% of placed cells (`make vt-share`) | route-02, 2486fa5 |
| cells banned by the kit update | known before the ECO | 0 (`make banned-count`) | route-02, 2486fa5 |
| kit update what-if | known before the ECO | -167.1 ps with the platform's RC, -230.1 ps with the update's (2,616 endpoints) | what-if on route-01, 891490c |
| no unknown control output after reset | four-state run | passes on RTL and final netlist (`make gate-reset`) | route-02, 2486fa5 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off of route-02, 2486fa5 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off of route-02, 2486fa5 |
| power | at the workload, typical corner | 188.9 mW (120.6 mW of it in the SRAMs) | sign-off of route-02, 2486fa5 |
| static IR drop | 2.5% per rail | 1.51% on VDD and 1.66% on VSS with each bump's 16 um pad feeding its strap; 2.71% on VDD with one point per bump | sign-off of route-02; route-02 before its ECO, 2486fa5 |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | router left 0 violations and sign-off's routing check passes (no marker, open, short or wire outside the die); DRC passes (104,457 markers in 16 rules that stock blocks break too, which it does not judge, on the 256 windows that the deck ran); LVS passes | sign-off of route-02, 2486fa5 |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | **127 ps** port skew at SS, 39 of 1,584 port registers over (open); 1 pin over 60 ps slew, 85 ps (open) | sign-off of route-02, 2486fa5 |
| slew, capacitance | Liberty's limits | **61 pins** over the slew limit at SS, 3 over capacitance (open) | sign-off of route-02, 2486fa5 |
| ECO onto the kit update | signoff of the `eco` variant | not started (open) | |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 24 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout (synthesis, floorplan, placement, clock tree, repair, routing, the ECO on the routed block, fill, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks; fails if any of them fails |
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

`signoff run signoff/walpole_arq.toml --record` ran in full on route-02 (RTL
2486fa5, flow 5f9479b), side by side with `make -k own-checks`, which is what
`make signoff` runs one after the other once the GDS is built. It passed 25
checks, among them gatesim, equiv, crossings, routing, drc, lvs, power and
ir. The verdict was SIGNOFF FAIL: slack failed because one of its items, the
shift mode's recovery check at a reset synchronizer, had no pending row when
the run started (it has one now), and its other misses and those of clocks
and electrical are rows of `signoff/pending`.
The run wrote `runs/signoff.csv`. antenna, frozen, rebuilt, levels and faults
had nothing to judge (no antenna rules in the kit, nothing frozen, no view
listed, no hardened block, no fault listed). Our own checks all passed on the
final database and netlist: the scan shift through all 16 chains, the
four-state reset on RTL and netlist, the R6 core reset, the bad-input cases,
the SLVT share, the banned cells and the floorplan and scan check.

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
  setup and hold on the extracted SPEF, then a full detailed route again with
  no router violation left), fill, GDS through the platform's layer map, and
  the hand-off views. Each stage saves its database and reruns only when its
  inputs' content changes.
- The grid: no DRC class beyond a stock block's, and the static drop within
  2.5% for bumps with 16 um pads at 43.2 um per rail.
- Shift constraints: the APB outputs take the shift budget, which closed the
  reset gating of `apb_pready` (route-01: -3.95 ns).
- The kit-update what-if: the script now times the extracted SPEF and matches
  sign-off exactly on route-01 (`runs/whatif-01-kit-rc.rst`).
- Our own checks on the final netlist and database, each seen to fail on a
  bad input (`make gate-tests`, `make report-tests`, `make check-flow-tests`).

## Open

Every sign-off item that fails is a row of `signoff/pending`. In short:

- Setup at SS in functional mode: -71 ps on 152 endpoints after extraction.
  The ECO's repair had reached -21 ps on its own estimate; the extraction
  after its second detailed route reads 50 ps worse, which we have not traced
  yet. A second ECO round, timed on the extraction of the rerouted block, is
  next.
- Hold: one endpoint at -0.8 ps (an SRAM address pin at FF).
- Shift mode: the paths from `rst_n` through the test-mode reset bypass miss
  the 943 ps reset bound by up to 359 ps at registers, 659 ps at
  `line_tx_valid` and 41 ps at a reset synchronizer. The ECO's repair saw them
  with the test controls free and still left them, so the reset's path from
  the south edge needs buffering of its own.
- Slew and capacitance: 61 pins over the slew limit at SS and 3 over
  capacitance, left after the ECO's repair on the first route's extraction.
- Clocks: 39 port registers arrive more than 47 ps from the mean, the worst
  the transmit segmenter's `push_last_q` at 127 ps, and one clock pin has
  85 ps of slew at TT (60 ps allowed).
- `make signoff` has not run end to end from a clean checkout in one go:
  route-02 ran `make eco`, `make final`, the sign-off command and
  `make -k own-checks` by hand, and three stamps of the early stages were
  rewritten by hand when their inputs' lists lost the shift constraints,
  which those stages never read.
- Size: 161,230 cells against about 50,000 planned. The window tracker alone
  is about 50,000 cells at 512 blocks, every scan flop needs an inverter
  because the only scan flop has an inverted output, and 21,554 hold buffers
  went in after the tree, 15,400 of them in the repair with the test controls
  free, which sees the scan paths. Reordering the chains by clock leaf after
  the tree should remove many of those; it has not been tried.
- 224 flops on fifteen leaves of the ungated tree, most behind three
  long-wire repeaters, arrive 47 to 90 ps after the mean (placement estimate
  on the tree stage's database). The balancing only
  delays early branches, and moving late flops to nearer leaves found homes
  for 32 of them only.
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
