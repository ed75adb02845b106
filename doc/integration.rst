Integration notes
=================

``walpole_arq`` is one hardened block with its own clock tree, power grid and
scan chains. The bridge chip places four copies, one per optical link. This
note lists what the chip level must provide and what it can rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 943 ps in functional mode, 10 ns in scan shift
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asserted asynchronously, held for at least 40 ns (4 ``pclk`` cycles)
       with both clocks running

A core reset loses the frames held in the retransmit buffer. When one end is
given both resets together while the far end keeps running, the far end should
be given a core reset as well (see the open weakness R19 in the design
review).

Port timing
-----------

Port budgets count from the mean arrival of ``clk`` at the block's registers.
The host streams have 380 ps inside the block, because the switch core abuts
on the west edge. The line streams and ``fade_active`` have 470 ps, because
the FEC framer sits across the die. APB has 4.5 ns on ``pclk``. The block
drives and loads its ports as a ``BUFx4_ASAP7_75t_L`` and 10 fF.

Clock tree
----------

The block has its own clock trees, and all arrivals count from its clock
ports. The mean arrivals and the port register offsets below come from the
sign-off of the closing base (run rebuild-04, commit cbe7aa6). The spread
is the latest arrival over all registers from ``make clock-report`` on the
same database, on the block's own extraction and without derates. The port
budgets above count from the mean arrival of each corner. The chip
therefore times a port against the port's clock edge plus that mean.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival of ``clk`` at the registers (insertion)
     - 556.3 ps
     - 431.5 ps
     - 361.2 ps
   * - port registers, widest offset from that mean
     - 35.4 ps
     - 30.5 ps
     - 27.8 ps
   * - mean arrival of ``pclk``
     - 121.1 ps
     - 96.7 ps
     - 83.4 ps
   * - spread of ``clk`` over all registers, SRAMs included
     - 149.9 ps
     - 126.2 ps
     - 115.2 ps

The skew over all registers that sign-off reports is 152.1 ps. The clock
slew at the registers is at most 45.2 ps at TT. ``make clock-report``
writes the arrivals of the flops, port registers and SRAMs at each corner
for the kit update's database in the same way.

Host receive frames
-------------------

``host_rx_tuser`` set on a ``tlast`` beat marks an aborted frame, which the host
must drop whole. After a core reset of this block a frame that was partly
delivered on ``host_rx`` stays unfinished, and the host must drop it as well.

Hand-off views
--------------

``make views`` writes the views of the base under ``build/base/views/`` and
those of the kit-update ECO under ``build/eco/views/`` (``make variant-views``
writes one variant's). Each set holds the GDS, its abstract as ``walpole_arq.lef``, the
netlist without fill, decap and tap cells, the SDC of each mode as the flow
read it (``walpole_arq_func.sdc``, ``walpole_arq_shift.sdc``), and for each of
SS, TT and FF a Liberty timing model and a SPEF (``walpole_arq_SLOW.lib``,
``walpole_arq_SLOW.spef`` and so on). The kit has one set of extraction rules,
so the three SPEF files hold the same extraction. Each Liberty file is written
in an OpenROAD session of its own, because with several corners loaded the
fast model took the slow corner's clock-to-output delays. The models are
timed from a copy of the functional constraints without their driving cell
and output load (``walpole_arq_model.sdc``), so their arcs start at the
block's pins and the chip's own drivers and loads apply on top. Each model
is timed on the extraction read back as SPEF. For the closing base (run
rebuild-04, views written at commit 0f0da2b), the first entry of the
``clk`` to ``host_rx_tvalid`` table reads 799 ps at SS, 614 ps at TT and
508 ps at FF. That is the mean insertion of each corner plus the register's
clock-to-output and the path to the pin.

After the kit update the chip takes the views of the ECO's database. The ECO keeps the base's
pins, pin order, outline and SRAMs, so the chip's floorplan and pin plan stay
as they are. Its SPEF and timing models come from the update's extraction
rules, and the chip's own timing must read them with the update's kit as well.

Kit update
----------

The kit update bans 50 cells and raises the wire capacitance of M1 to M5 by
12%, in the router's layer RC and in the extraction rules alike. The banned
cells are every SLVT flip-flop, latch and clock gate (46 cells, four of them
flip-flops with only a layout view) and the smallest inverter of each Vt
(``INVxp33`` in L, R, SL and SRAM). ``flow/kit_update.py`` writes the list,
the layer RC and the extraction rules under ``build/kit_update/`` from the
installed kit. The base uses none of the banned cells, so the ECO is a
timing repair on the new RC. It resizes cells, swaps the Vt of
combinational cells and adds buffers, and routes only the nets that it
touched. It changes at most 5% of the standard-cell instances and keeps the
SRAMs, pins, pin order, outline and reserved M7 tracks.

Physical
--------

The outline is 288.36 um wide and 432.54 um high (124,727 um2), with the
core inset by 2.16 um on each side. The outline and the pin order have been
fixed since the RTL freeze. Signals use M1 to M7. Every third M7 track over the whole block is left empty
for the chip's buses, and M8 and M9 carry only power. The supply pins are on
M9, as 1.6 um straps every 10.8 um for each rail. The static IR drop of the
block was computed for bumps 43.2 um apart in each direction for each rail,
each on a pad at least 16 um long over one M9 strap of its rail, so the chip's
bump plan must give the block at least that. With one contact point per bump
in place of a pad, the drop on VDD was 2.71% (run route-02 before its ECO),
above the 2.5% limit.

The pin order of the two long edges is written at RTL freeze from the
placed design.
``make pin-order`` writes the tables below from the latest DEF of the flow and
stops without writing them when any signal pin is off its planned edge.

.. include:: pin_order.rst
