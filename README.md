# Walpole-ARQ

Walpole-ARQ is the selective-repeat ARQ engine of a 200 Gb/s free-space optical
link. It cuts host frames into 128-byte blocks with a CRC-32, keeps every sent
block in an eight-bank retransmit buffer until the far end acknowledges it, and
reissues the blocks that the far end reports missing. On receive it checks each
block, puts blocks back in order in a banked reassembly buffer and hands whole
frames to the host. It runs one block per four cycles each way at 1.06 GHz
(271 Gb/s raw) and is hardened flat in ASAP7 with 20 SRAM macros.

The design is not signed off. This README states what is closed and what is
open; every figure names the run and commit that produced it.

## Layout

No layout picture yet: the design has not been placed.

## Targets and results

| target | requirement | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 943 ps at SS with 5% OCV | not yet placed | |
| throughput, line transmit | at most 4.0 cycles per block | not yet run | |
| throughput, line receive | at most 4.0 cycles per block | not yet run | |

## Using it

| command | what it does |
| --- | --- |
| `make test` | the CI test command: reference model tests, then `signoff run signoff/walpole_arq.toml --only lock,design,bench` |
| `make model` | the Murphi protocol and pipeline models (outside CI) |

Tools: the installed `signoff` command is the project's sign-off and is
required. So are Verilator, Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Icarus Verilog, and the Debian
packages `python3-pytest` and `rumur`, which `.ci/run` installs.

## Documents

- `doc/specification.rst`: the specification, with block format, protocol,
  units, floorplan and clocking
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/`: the run table and the records of deciding runs

## Closed and open

Everything is open at this commit.
