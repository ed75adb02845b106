# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The design is **not signed off**. It is routed to a filled GDS and the
`signoff` command has run on it in full (run route-01, RTL commit 2486fa5,
flow commit ef8ee70). That run failed on setup, hold, slew, clock skew, IR
drop and two DRC rules, and every item that failed is now a row of
`signoff/pending` with its figure and reason. The RTL is frozen at
commit 2486fa5. The tables below say what is closed and what is open, and
every figure names the run and commit that made it.

<img src="runs/route-01-first-pass.png" width="240" alt="routed layout">

Routed layout of run route-01 (RTL 2486fa5): transmit banks north, receive
banks south, each in columns around vertical channels, the descriptor macros
at the east ends, host pins west, line pins east, APB, scan, clocks and resets
south.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | **-167 ps** after extraction, 929 endpoints (open) | sign-off of route-01, 2486fa5 |
| hold, every corner and mode | no negative slack | **-75 ps** at FF, 1,338 endpoints (open) | sign-off of route-01, 2486fa5 |
| placed setup, the trial-netlist target | no worse than -47 ps | -13.7 ps in a scratch placement; -113.4 ps in route-01's, -72.7 ps after the tree | scratch and route-01, 2486fa5 |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 | sign-off bench, 2486fa5 |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 2486fa5 |
| size | about 50,000 placed cells, 20 macros | **124,672** cells synthesized (within the 1.5 times 100,000 ceiling), 130,996 placed, 156,652 after the tree and hold repair; 20 macros | route-01, 2486fa5 |
| outline | 1.5 times as high as wide, 52% at start | 1.500, 51.96% at floorplan, 56.0% routed | route-01, 2486fa5 |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` on the final database (267 items pass) and `make pin-order` | route-01, 2486fa5 |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141); all 16 shift through the final netlist (`make gate-scan`) | route-01, 2486fa5 |
| SLVT share | at most 35% of cells | 21.4% of placed cells (`make vt-share`) | route-01, 2486fa5 |
| cells banned by the kit update | known before the ECO | 0 (`make banned-count`) | route-01, 2486fa5 |
| no unknown control output after reset | four-state run | passes on RTL and final netlist (`make gate-reset`) | route-01, 2486fa5 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | signoff coverage, 2486fa5 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff mutants, 2486fa5 |
| power | at the workload, typical corner | 189.2 mW (120.6 mW of it in the SRAMs) | sign-off of route-01, 2486fa5 |
| static IR drop | 2.5% per rail | **VDD 3.99%** (open), VSS within | sign-off of route-01, 2486fa5 |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | router left 0 violations and sign-off's routing check passes; DRC: 446 M6.W.2 and 73 V7.M7.EN.1 markers at the grid's via stacks (open), 95,477 more in 13 rules that stock blocks break too; LVS passes | route-01, sign-off of route-01, 2486fa5 |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | **98 ps** port skew at SS (open), 37 pins over 60 ps slew (open) | sign-off of route-01, 2486fa5 |
| slew, capacitance | Liberty's limits | **1,065 pins** over the slew limit at SS, 54 over capacitance (open) | sign-off of route-01, 2486fa5 |
| ECO onto the kit update | signoff of the `eco` variant | not started (open) | |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 24 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout (synthesis, floorplan, placement, clock tree, repair, routing, fill, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks; fails if any of them fails |
| `make final`, `make views` | the flow up to the GDS, and the hand-off views (LEF, netlist, SDC, SPEF, Liberty at SS, TT and FF); each stage reruns only when the content of its inputs changes |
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

`signoff run signoff/walpole_arq.toml` ran in full on route-01 (RTL 2486fa5,
flow ef8ee70). It passed lock, design, bench, coverage, mutants, gatesim (24 runs
on the synthesized and final netlists), size, equiv, rtl, crossings,
placement, macros, grid, power, lvs, corners, parasitics, constrained,
exceptions and sdc. structure failed on 20 APB input bits that the registers
do not read, which the interface specification states; they are now listed
under `[[allow]]` and `--only structure` passes. slack, electrical, clocks, ir
and drc failed, and each failing item is a row of `signoff/pending` with its
figure and reason. routing passed (the router's checker found no marker,
and no open, short or wire outside the die) and so did goals. The verdict was
SIGNOFF FAIL, on structure, ir, drc, slack, clocks and electrical. The run
wrote `runs/signoff.csv` (`--record`), against which later runs hold their
main figures. antenna, frozen, rebuilt, levels and faults had nothing to judge
(no antenna rules in the kit, nothing frozen, no view listed, no hardened
block, no fault listed).

## Closed

- Specification, interface specification, design review table and
  integration notes, with the clock tree, the RTL freeze and the pin order of
  both long edges (generated by `flow/pin_order.py` from the routed design).
- RTL frozen at commit 2486fa5. Its last changes closed the placed paths of
  place-08: local reset synchronizers for the line ports, the line output
  register behind a clock gate, one-hot lookups in the tracker and checker.
- The bench, coverage and mutants in CI; the protocol and pipeline models.
- The back end to a routed, filled GDS: clock trees with cloned clock gates
  and early SRAM clocks, repair after the tree at both corners, global and
  detailed routing on M2 to M7 with every third M7 track left empty (no
  router violation left), fill, GDS through the platform's layer map, and the
  hand-off views. Each stage saves its database and reruns only when its
  inputs' content changes; `make signoff` rebuilds all of it.
- Our own checks on the final netlist and database: scan shift through all 16
  chains, four-state reset on RTL and netlist, the R6 core reset in
  mid-traffic, the floorplan and scan check, pin edges, SLVT share and banned
  cells, each seen to fail on a bad input (`make gate-tests`,
  `make report-tests`, `make check-flow-tests`).

## Open

Every sign-off item that fails is a row of `signoff/pending`. In short:

- Setup (-167 ps at SS) and hold (-75 ps at FF) after extraction. The
  placement met -47 ps in a scratch run but lost 100 ps when the flow kept
  scan flops out of SLVT for the kit update; global-route parasitics then
  cost another 100 ps, and neither setup nor hold has been repaired on the
  routed database yet. A timing and electrical ECO on the routed database is
  the next stage.
- Slew and capacitance (1,065 pins over the slew limit at SS), from long
  wires that the placement-based electrical repair did not see.
- Shift mode: the path from `presetn` through the test-mode reset bypass to
  `apb_pready` misses by 3.95 ns.
- IR drop on VDD is 3.99% with one feed point per 43.2 um bump per rail; the
  chip's bump map is not fixed.
- DRC beyond a stock block's: 446 markers of the M6 maximum width and 73 of
  the V7 enclosure, all at the grid's M5-to-M8 via stacks.
- Clock port skew (98 ps against 47 ps) and clock slew on 37 pins.
- `make signoff` has not yet run end to end from a clean checkout: route-01
  ran its stages with `make`, and three of them were rerun after the fixes
  that runs/route-01 names.
- Size: 156,652 cells against about 50,000 planned. The window tracker alone
  is about 50,000 cells at 512 blocks, every scan flop needs an inverter
  because the only scan flop has an inverted output, and the clock tree's
  spread between gated and ungated branches cost 21,274 hold buffers.
  Reordering the chains by clock leaf after the tree would remove most of the
  scan part.
- The clock-gate cloning also cloned the line output register's gate, whose
  enable comes from `line_tx_ready`, and that enable path missed by 110 ps at
  global routing.
- The kit-update what-if timing ran on the routed database (`make
  whatif-rc`), but its result is not credible yet: both RC sets gave the same
  +124.6 ps with only input-port paths among the worst, which disagrees with
  sign-off's -167 ps.
- The pclk scan chain (141 flops) cannot be within 10% of the clk chains.
- Mutant survivors 93 and 107 (control logic): by reading the RTL, no input
  reaches an output through either (an idle-only issue beat, and a tag queue
  that never holds two), so no test can catch them; they are not proved
  equivalent.
- Known weaknesses: R19 in the design review (epoch after a reset of both
  domains), a 4-bit receive version that can wrap, and an acknowledge that
  commits in the decision cycle, which lets one block go out once more.
- The ECO onto the kit update is not started.

