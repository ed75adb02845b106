# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) with a window of 512 blocks, and is hardened flat in ASAP7 with
20 SRAM macros.

The base design is **signed off as `walpole_arq-base`**. One `make signoff`
of a clean checkout at commit cbe7aa6 (run rebuild-04, RTL frozen at
2486fa5) gave SIGNOFF PASS with 29 checks passed, and all our own checks
passed on that run's database and netlist
(`runs/rebuild-04-clean-checkout.rst`). The design as a whole is **not yet
signed off**, because the kit-update ECO (`walpole_arq-eco`) has not yet
passed on that base. Its stages were running when these figures were
written. On the earlier base route-04b it passed every sign-off check
except setup (-11.1 ps at SS on 4 endpoints, eco-01).

<img src="runs/rebuild-04-layout.png" width="240" alt="layout of rebuild-04">

Layout of the closing run rebuild-04, without its wiring or supply mesh:
the 20 SRAM macros (blue, with their pins on the inner edges), the
standard-cell density (grey), and the port registers of host transmit
(orange) and receive (purple) on the west edge and of line transmit (red)
and receive (green) on the east edge.

## Targets and results

Unless a row says otherwise, figures come from the closing run rebuild-04:
`make signoff` at commit cbe7aa6, with our own checks at 3072bee.

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 943 ps, no negative slack | +6.1 ps at SS (worst `u_window_tracker/rotate_unit[0]` to `aligned[399]`), +140.0 ps at TT, +190.6 ps at FF; route-04: -38.4 ps on 110 input-port paths | sign-off of rebuild-04, cbe7aa6 |
| hold, every corner and mode | no negative slack | +0.6 ps at FF (`u_ctrl_builder/snapshot_epoch[4]` to `build_chunk[36]`), +12.0 ps at TT, +23.2 ps at SS | sign-off of rebuild-04, cbe7aa6 |
| shift mode, reset bound of 943 ps | no negative slack | setup +66.6 ps at SS, hold +0.6 ps at FF | sign-off of rebuild-04, cbe7aa6 |
| placed setup, the trial-netlist target | no worse than -47 ps | -5.9 ps | route-02, 2486fa5 |
| throughput, line transmit and receive | at most 4.0 cycles per block | 4.0 and 4.0 | sign-off of rebuild-04, cbe7aa6 (bench) |
| NACK to reissue | at most 14 cycles | 12 in every phase | bench latency run, 2486fa5 |
| size | about 50,000 placed cells, 20 macros | **missed**: 124,652 cells synthesized, 130,252 placed, 144,147 routed, 20 macros. Causes: the window tracker, an inverter behind many flops, and the hold buffers (specification, planned size) | sign-off of rebuild-04, cbe7aa6 |
| outline | 1.5 times as high as wide, 52% at start, 124,727 um2 within 1% | 288.36 by 432.54 um (124,727 um2), fixed in `flow/config.mk`, 51.96% at floorplan | sign-off of rebuild-04, cbe7aa6 |
| pin edges, reserved M7 tracks, layers | host west, line east, rest south; every third M7 track | held by `make check-flow` on the final database (267 items pass) and by `make pin-order` | sign-off of rebuild-04, cbe7aa6 |
| scan | 16 chains, none mixing domains | 15 on clk (1,258 or 1,259 flops), 1 on pclk (141); all 16 shift through the final netlist (`make gate-scan`) | sign-off of rebuild-04, cbe7aa6 |
| SLVT share | at most 35% of cells | 22.45% (`make vt-share`) | sign-off of rebuild-04, cbe7aa6 |
| cells banned by the kit update | known before the ECO | 0 of 144,147 (`make banned-count`) | sign-off of rebuild-04, cbe7aa6 |
| kit update what-if | known before the ECO | +6.1 ps becomes -29.2 ps at SS on 184 of 44,226 endpoints (10 bitmap scan, 174 other, no SRAM read or port path); hold still passes (+1.1 ps at FF); 1,639 cells on the failing paths (1.14%); no banned cell (`make whatif-classes`) | rebuild-04's final database, 3072bee |
| no unknown control output after reset | four-state run | passes on RTL and final netlist (`make gate-reset`) | sign-off of rebuild-04, cbe7aa6 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | sign-off of rebuild-04, cbe7aa6 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20; survivors 93 and 107 proved equivalent (`make formal`) | sign-off of rebuild-04, cbe7aa6; formal-01, 2486fa5 |
| power | at the workload, typical corner | 183.1 mW: clock network 17.5 mW (9.5%), SRAMs 120.5 mW, leakage 3.0 mW | sign-off of rebuild-04, cbe7aa6 |
| static IR drop | 2.5% per rail | 1.44% (10.1 mV), with each bump's 16 um pad feeding its strap; 2.71% on VDD with one point per bump (route-02) | sign-off of rebuild-04, cbe7aa6 |
| routing, DRC, LVS | no router marker, no DRC class beyond a stock block's, LVS clean | pass: 0 router violations, 0 judged DRC markers | sign-off of rebuild-04, cbe7aa6 |
| clocks | port registers within 47 ps of the mean, clock slew 60 ps at TT | pass: port skew 35.4 ps at SS (30.5 at TT, 27.8 at FF), clock slew 45.2 ps. Insertion (mean arrival) 556.3 ps at SS, 431.5 ps at TT, 361.2 ps at FF; skew over all registers 152.1 ps | sign-off of rebuild-04, cbe7aa6; spreads by group in the record (`make clock-report`) |
| slew, capacitance | Liberty's limits | pass, no pin over | sign-off of rebuild-04, cbe7aa6 |
| hold buffers after the tree | as few as the paths need | 9,557 in the final database, against about 21,500 in route-04 | sign-off of rebuild-04, cbe7aa6 |
| repeatability | one database for one input | the repair after the tree writes the same database byte for byte in three runs at two and eight threads | repeat-01, 8fe6217 |
| rebuild from a clean checkout | `make signoff` in one go | SIGNOFF PASS from `make signoff` in a clean checkout. Every stage was kept by its input digest from earlier `make` runs of that checkout, and synthesis to placement go back to an empty `build/` at 93f7ec5. No single uninterrupted run from an empty `build/` has been made | rebuild-04, cbe7aa6 |
| ECO onto the kit update | SIGNOFF PASS of `walpole_arq-eco` | **open**: on route-04b, SIGNOFF FAIL with 28 checks passed and setup -11.1 ps at SS on 4 of 42,897 endpoints (a clock gate copy's enable in the deliver unit). The ECO on rebuild-04's base is running | eco-01 on route-04b, bc5ef76 |
| ECO size | at most 5% of standard-cell instances change | on route-04b: 293 added, 114 resized, 11 moved, none removed, 0.26% (sign-off's goal) | sign-off of eco-01, bc5ef76 |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command (about 27 minutes from a clean clone on 15 cores): reference model tests, `signoff run signoff/walpole_arq.toml --only lock,design,bench,coverage,mutants`, the depth test at 384, 448, 512 and 576, the flow through global placement with `signoff run --early` and the floorplan and scan checks, and the checks' bad-input cases |
| `make signoff` | the whole flow from a clean checkout, stage by stage as the Makefile lists them (synthesis, floorplan, placement, clock tree, repair after the tree, global and detailed routing, repair rounds after routing, a last repair round with a long route, passes over the router's and V1 corner violations, GDS), then `signoff run signoff/walpole_arq.toml` in full and our own checks, then the same for the kit-update ECO; fails if any of them fails. A stopped run goes on from the stage, and in the repair after routing from the round, where it stopped |
| `make final`, `make views` | the flow up to the GDS, and the hand-off views of the base and of the kit-update ECO (GDS, LEF, netlist, the SDC of each mode, and Liberty and SPEF at SS, TT and FF, each Liberty model in a session of its own, timed on the extraction and without the constraints' driving cell and load; `make variant-views` writes one variant's); each stage reruns only when the content of its inputs or its command line changes, so the thread count is pinned at 12 (`FLOW_THREADS`) |
| `make gate-scan gate-reset gate-r6 gate-tests` | our scan shift through every chain of the final netlist, the four-state reset run on RTL and netlist, the core reset in mid-traffic on the netlist, and each of them failing on a bad input |
| `make pin-order vt-share banned-count whatif-classes report-tests kit-update-tests` | the pin order of the long edges into the integration notes, the SLVT share, the cells that the kit update bans, timing with the kit update's RC by path class, and the bad-input cases |
| `make formal`, `make formal-tests` | the SymbiYosys proofs that mutants 93 and 107 change no output, and the same proofs failing on reachable variants |
| `make layout-picture` | the layout picture of the final database without wiring: macros, cell density and port register groups |
| `make clock-report` | clock insertion and its spread over flops, port registers, SRAMs and all registers of the final database at SS, TT and FF, one corner per process |
| `make clock-detours` | each clock net's global route against the spanning tree of its pins, and the clock arrivals of flops, port registers and SRAMs against the flops' mean at SS and FF, on the global-route database |
| `make eco`, `make eco-views`, `make eco-signoff` | the kit-update ECO in `build/eco` on the base's final database (`ECO_START_VARIANT`, default `base`), its hand-off views alone, and `signoff run signoff/walpole_arq.toml -D variant=eco` with our own checks on it, among them `make eco-frozen` (SRAMs, reserved M7 tracks and die against the base) |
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

`make signoff` ran in a clean checkout at cbe7aa6 (run rebuild-04). Every
stage up to the GDS was kept by its input digest, and the run went on to
`signoff run signoff/walpole_arq.toml` and our own checks:

    SIGNOFF PASS walpole_arq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`record` passed too, against the figures that the `--record` run of the
same database had written to `runs/signoff.csv`. Our own checks all passed
on that database and netlist:

- the scan shift through all 16 chains;
- the four-state reset on RTL and netlist;
- the R6 core reset, with the bad inputs of all three;
- the SLVT share (22.45%) and the banned cells (0);
- the report, kit-update and V1 corner cases;
- the proofs of mutants 93 and 107 and their reachable variants;
- the floorplan and scan check (267 items).

`make signoff` then goes on to the kit-update ECO. That part was stopped at
its start, because `make eco` was building the ECO's stages beside it
(`runs/rebuild-04-clean-checkout.rst`). `walpole_arq-eco` has no sign-off on
this base yet, so `signoff run --release` and release 1.0 are still to
come.

## Closed

- Sign-off of the base, `walpole_arq-base`: SIGNOFF PASS from `make signoff`
  of a clean checkout at cbe7aa6, with all our own checks passing on its
  database and netlist (rebuild-04, `runs/rebuild-04-clean-checkout.rst`).
  This includes setup +6.1 ps at SS, hold +0.6 ps at FF, port skew
  35.4 ps, no slew miss and no router or judged DRC marker.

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
  21,554, and 11,880 fewer cells after that stage (route-05). The closing
  run's final database holds 9,557, against about 21,500 in route-04.
- The kit-update what-if by path class on a routed database
  (`make whatif-classes`, `runs/whatif-02-kit-update-classes.rst`). On the
  closing base it reads -29.2 ps at SS on 184 endpoints, on 1,639 cells and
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

`signoff/pending` lists the ECO's setup miss on route-04b. Open are:

- The ECO onto the kit update, and with it release 1.0. On route-04b the ECO
  missed setup by 11.1 ps into a clock gate copy whose clock came 240 ps
  before its launching flop's
  (`runs/eco-01-kit-update-on-route-04b.rst`). Its post-route rounds on the
  closing base (rebuild-04's final database) were running when this was
  written, and the first round's repair read -0.7 ps at SS on its merged
  estimate. Its sign-off, its views and `signoff run --release` of both
  variants come after it.
- The hand-off views of the ECO. The base's views were written from the
  closing run's final database at 0f0da2b, in 11.2 minutes. `make views`
  now times each corner's Liberty model on the extraction read back as
  SPEF. Before 0f0da2b the models had no wire parasitics, because the timer
  reads none from `extract_parasitics` itself, so eco-01's views are wrong
  in their delays.
- Rebuild from an empty `build/` in one uninterrupted run: the closing run's
  stages were kept by digest from earlier `make` runs of its checkout, the
  oldest at 93f7ec5. The router's later passes have not been shown to repeat
  exactly.
- Port registers near the flops' mean still need a few hold buffers each
  at FF. The constraints' 5% derates on two clock paths of about 360 ps
  add about 40 ps to the hold that the 0 ps minimum input delay asks for
  (`line_rx_data[84]`: 4 buffers, +8.1 ps at FF).
- The worst setup paths after routing, the window tracker's rotator
  select, need a last repair round with a 40-iteration route to close
  (`route_clean`). The tree's insertion is 556 ps at SS, and its
  registers spread over 150 ps.
- The SRAM clock pins sit about 50 ps after the flops' mean at SS (618.5
  against 568.4 ps). The trunk on M6 and M7 only crowded M6 further at
  global route (cts-03b).
- Size: 144,147 routed cells against about 50,000 planned (specification,
  planned size). The design is neither padded nor cut.
- The single-point IR figure (2.71% on VDD, route-02) is above the limit, so
  the pass depends on the chip's bumps having pads of at least 16 um over
  the M9 straps, as the integration notes ask.
- The pclk scan chain (141 flops) cannot be within 10% of the clk chains.
- The proofs of mutants 93 and 107 cover functional mode at a window of 512
  blocks only.
- Known weaknesses:
  - R19 in the design review (the epoch after a reset of both domains);
  - a 4-bit receive version that can wrap;
  - an acknowledge that commits in the decision cycle, which lets one block
    go out once more.
