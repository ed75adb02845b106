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

The stages are listed here as they finish.
