REBUILD-06: the RTL of 65ecc2e laid out from an empty build/
=============================================================

Stage: ``make final`` of commit 18bf41a in a clean checkout, from an empty
``build/``, twelve threads. The RTL is that of 65ecc2e (the power-on
synchronizer that gates the four stream handshakes, design review R32). The
flow is rebuild-05's with two changes: scan reorder ends no chain on a flop
more than ``CTS_PORT_SKEW_PS`` (20 ps) from its clock's mean (56d820a), and
placement moves the gates of the four stream handshakes to their pins
(18bf41a). The outline, the macro places and the pin order are
rebuild-05's.

The port skew miss of rebuild-05
--------------------------------

Sign-off counts the registers behind ``scan_in`` and ``scan_out`` as port
registers, through their input and output budgets. The nine registers over
the limit in rebuild-05 were all chain heads: scan reorder took the free
flop nearest each south-edge scan pin, and those flops sat on a late
south-west branch. The clock stage brings near the mean only the registers
of the ``host_``, ``line_`` and ``fade_`` ports (``flow/cts_ports.tcl``), and
the chains are ordered after it, so the heads were not among them;
``u_counters/count[289]`` was 99 ps after the mean at SS. Since 56d820a the chain ends
are chosen among flops within 20 ps of their clock's mean at the clock
stage, so they fall inside the balanced spread; ``make clock-detours``
counts them as port registers too (730645c).

The first start and the placement of the handshake gates
--------------------------------------------------------

A first start of this run, at 7b2b8a9 with the same RTL and the flow of
56d820a, reached the end of placement with one failing endpoint: -94.3 ps
at SS from ``output_valid`` into ``line_tx_valid``, whose required time is
445 ps. The gate of ``line_tx_valid`` (five cells) sat 200 um south of
both its register and its east-edge pin. Since 65ecc2e each handshake gate
also reads the power-on and port reset synchronizers, which sit by the
reset pins on the south edge, and global placement, which weighs wire
length alone, drew the gate towards them. The other handshakes read +40.5
(``host_tx_tready``), +124.9 (``host_rx_tvalid``) and +46.3 ps
(``line_rx_ready``) at the same point.

18bf41a moves every combinational cell whose outputs reach only one of
these four ports to that port's pin before the repair, and lets detailed
placement legalize them (0, 2, 5 and 4 cells; ``host_tx_tready``'s gate also
feeds the segmenter, so it is not moved). Run on the same global placement
with four threads, the place stage then read +0.2 ps at SS with no failing
endpoint, 128,976 cells and 53.30%. The first start was stopped in its
clock stage, and its build was lost with the machine before it could go
on, so this run began again from an empty ``build/``.

Stages
------

Figures at SS and FF are those of each stage's summary, with the
constraints of the functional mode.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
     - rebuild-05 (RTL 212ddd4)
   * - synthesis
     - 3.4
     - 123,276 cells, 19,034 flops, 41 clock gates, 15,628 um2
     - 124,172 cells, 19,028 flops, 41 clock gates
   * - floorplan
     - 0.4
     - 288.36 by 432.54 um, 51.88%
     - the same outline, 51.90%
   * - global placement, placement
     - 7.0, 4.9
     - 15 chains on clk of 1,258 or 1,259 flops and one on pclk of 141;
       +0.2 ps at SS with no failing endpoint (11 handshake gate cells moved
       to their pins), 128,976 cells, 18,741.4 um2, 53.30%
     - -50.0 ps at SS, 129,816 cells
   * - clock tree, repair after the tree
     - 34.0, 15.9
     - -77.9 ps at SS (-467.1 ps in all), +174.5 ps at FF, hold +23.0 ps at
       SS and +1.5 ps at FF, 140,592 cells, 20,395.5 um2, 54.66%; 2,119 scan
       flops more than 20 ps from their clock's mean end no chain
     - -21.6 ps at SS, hold +4.0 ps at FF, 141,765 cells
   * - global route
     - 25.4
     - -45.2 ps at SS (-1,808.9 ps in all) into the enables of the copies
       of the segmenter's spare clock gate (``u_tx_segmenter/
       u_spare_gate.u_icg_split13`` and others, from ``bb_last``), +179.7 ps
       at FF, hold +18.4 ps at SS and -16.8 ps at FF (-1,016.3 ps in all),
       no overflow (M3 at 38.2%), 140,685 cells, 54.67%
     - -46.1 ps (-3,211 ps in all), hold -21.1 ps at FF, no overflow
   * - detailed route
     - 42.8
     - 0 violations after its last iteration (6,693, 237, 1 and 0 after
       the optimization iterations from the second on)
     - 9 violations left after its last iteration
   * - post-route round 1
     - 97.5 (by the files' times)
     - extraction before it: -129.5 ps at SS (-15,106.0 ps in all), hold
       -15.4 ps at FF, 1,114 slew and 43 capacitance pins; the repair's
       merged estimate +2.7 ps and +1.9 ps with no slew pin; 3,387 cells and
       7,531 nets touched, 759 wires split; its route began with 51,901
       violations and left 37 after ten iterations; 142,201 cells,
       20,709.2 um2, 54.92%
     - extraction before round 1: -135.9 ps, hold -49.5 ps; 1,061 slew
       pins fixed, 2,541 cells touched, 66 violations left
   * - post-route round 2
     - 71.3 (by the files' times)
     - extraction before it: -38.5 ps at SS (-498.7 ps in all) from
       ``u_window_tracker/rotate_unit[3]`` into ``aligned[363]``, hold
       -21.5 ps at FF from the receive channel's data registers into an
       SRAM of the reassembly buffer, 13 slew pins and 1 capacitance pin;
       the repair's merged estimate +2.8 ps and 0.0 ps with no slew pin, 431
       cells and 1,124 nets touched, 62 wires split; its route left 16
       violations; 142,480 cells, 20,748.7 um2, 54.95%
     - -38.9 ps, hold -22.5 ps
   * - post-route round 3
     - stopped
     - extraction before it: -15.7 ps at SS (-58.0 ps in all), hold -18.5 ps
       at FF, 1 slew pin; the repair's merged estimate +10.6 ps and +1.3 ps,
       86 cells and 199 nets touched, 11 wires split; its route was stopped
       by the end of a session, and the build was lost with the machine
     - +2.1 ps, hold -5.8 ps

The clock stage took 34.0 minutes against rebuild-05's 22.5 while the CI
command and a gate-level run of the synthesized netlist ran beside it at a
lower priority. The worst paths after the repair run from the receive
delivery's FIFO count into the enables of the copies of one FIFO clock gate
(``u_rx_deliver/g_fifo[1].u_gate.u_icg_split3`` and ``split10``), whose
clock pins sit high in the tree, 380.8 ps after the source against 722.0
ps at the launching flop. Setup repair brought this path to -16.0 ps; hold
repair then inserted 8,542 hold buffers, two of them on this path, and left
it at -77.9 ps.

``make clock-detours`` on the global-route database (with the registers
behind ``scan_in`` and ``scan_out`` counted as port registers) gave, against
the flops' mean arrival of 646.1 ps at SS and 361.0 ps at FF::

      group   count        SS late min/max/spread       FF early min/max/spread
      flop    17310     -35.5   +133.6    169.1     -24.2   +109.9    134.1
      port     1579     -34.0    +34.8     68.8     -22.6    +43.8     66.4
      sram       20     -20.4    +80.4    100.7      -8.3    +55.3     63.6

Every port register lies within 43.8 ps of the flops' mean at both corners
at this stage, against sign-off's 47.15 ps (5% of the period). This is our
own estimate on global-route parasitics, not sign-off's check, which runs
on the final database.

The run ends there: its route in round 3 was stopped by the end of a
session, and its build was lost when the machine was replaced. Rebuild-07
lays out the same RTL again from an empty ``build/``
(``runs/rebuild-07-replaced-machine.rst``).
