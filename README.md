# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The design is **not signed off**. It is placed, but not yet clock-tree built,
routed or run through the full `signoff` command. The tables below say what is
closed and what is open, and every figure names the run and commit that made
it.

<img src="runs/place-08-onehot-rotation.png" width="240" alt="placed layout">

Placed layout of run place-08 (commit 905d0be): transmit banks north, receive
banks south, each in columns around vertical channels, the descriptor macros at
the east ends, host pins west, line pins east, APB, scan, clocks and resets
south.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, placed WNS no worse than -47 ps | **-101 ps placed**, TNS -4.6 ns (open) | place-08, 905d0be |
| throughput, line transmit | at most 4.0 cycles per block | 4.0 | signoff bench, workload run, 905d0be |
| throughput, line receive | at most 4.0 cycles per block | 4.0 | signoff bench, workload run, 905d0be |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 905d0be |
| placed size | about 50,000 cells, 20 macros | **128,604 cells** (open), 20 macros | place-08, 905d0be |
| outline | 1.5 times as high as wide, 52% at start | 1.500, 52.0% at floorplan, 53.29% placed | place-08, 905d0be |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` (267 items pass) | CI flow at global placement, 905d0be |
| scan | 16 chains | 15 on clk (1,231 or 1,232 flops), 1 on pclk (141) | place-08, 905d0be |
| SLVT share | at most 35% of cells | 25.8% of placed cells | place-08, 905d0be |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | signoff coverage, 905d0be |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants, 905d0be |
| clock tree, routing, hold, IR drop, DRC, LVS | signoff | not run (open) | |
| ECO onto the kit update | signoff of the `eco` variant | not started (open) | |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 22 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make bench` | every bench run in Verilator, as sign-off runs them |
| `make place` | synthesis, floorplan with grid and scan swap, global placement with scan stitch, placement; each stage reruns only when the content of its inputs changes |
| `make model` | the Murphi protocol and pipeline models (outside CI, about 6 minutes) |
| `python3 flow/kit_update.py` | the kit update under `build/kit_update/`: banned cells and M1 to M5 capacitance raised 12% |

Tools: the installed `signoff` command is the project's sign-off and is
required. So are Verilator, Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, KLayout, and the Debian packages
`python3-pytest` and `rumur`, which `.ci/run` installs. `build/` holds every
result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with block format, protocol,
  pipelines, floorplan and clocking, sizes and margins
- `doc/interface.rst`: ports, registers, resets and where requests meet
- `doc/design_review.rst`: the review table, R1 to R21
- `doc/integration.rst`: integration notes
- `runs/`: the run table and the records of deciding runs

## Closed

- Specification, interface specification, design review table and
  integration notes.
- Protocol and pipeline models: the protocol model found a double delivery
  after a receiver reset (R20), fixed in the specification and RTL; both
  models now pass (runs/model-01).
- Reference model with 1,234 tests.
- The full RTL at 512 blocks, elaborating and passing a short bench run at
  every allowed depth.
- The bench: twelve runs covering R1 to R21, with the figures above.
- Constraints for `func` and `shift`; `signoff run --early` on the placed
  database passes lock, placement, exceptions, constrained and sdc.
- The designed floorplan, grid, scan swap and stitch, and placement.

## Open

- Placed setup timing: -101 ps against -47 ps, TNS -4.6 ns (place-08). Left
  are the east port reset gating of `line_tx_valid` (placed away from its pin),
  two scan paths in the window tracker, the checker's accept path, and
  `line_tx_ready` into the output enables (-14 ps).
- Size: 128,604 placed cells against about 50,000. The window tracker alone
  has about 50,000, and each flop needs an inverter because the only scan
  flop has an inverted output. The depth stays at 512, which the 20 macros
  fix.
- The pclk scan chain (141 flops) cannot be within 10% of the clk chains.
- Mutant survivors: 1 of 30 over all modules and 2 of 20 in control logic
  (listed by `signoff`); each still wants a better test.
- Everything from the clock tree on: routing, GDS, full sign-off in both
  modes, the four-state and scan-shift simulations, RTL freeze and the pin
  order, the what-if timing with the updated RC, and the ECO.
- Known weaknesses: R19 in the design review (epoch after a reset of both
  domains), a 4-bit receive version that can wrap, and an acknowledge that
  commits in the decision cycle, which lets one block go out once more.
