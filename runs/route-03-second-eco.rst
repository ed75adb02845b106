Third pass: a second ECO round on the extraction of the rerouted block
=====================================================================

Stage: ``make final`` on route-02's databases (RTL 2486fa5) with the flow of
commit 4632301, eight threads throughout. Synthesis to the first ECO are
route-02's own stages, kept by their stamps; three stages are new:

- ``eco2`` (flow/eco2.tcl) times the first ECO's routed database on its own
  extraction, edits the clock of the late port registers and of one clock
  pin with too much slew, and repairs slew, capacitance, setup and hold.
- ``eco2_route`` (flow/eco2_route.tcl) routes the block again from the
  updated global routes and fills it.
- ``net_names`` (flow/net_names.tcl) renames the nets that share an
  instance's name.

The constraints are those of commit b485dd5, in which the shift mode's reset
ports lost the input delay that had started their paths at the tree's
latency.

Why the first round's estimate and sign-off parted
--------------------------------------------------

Route-02's ECO reached -21 ps in its own estimate and sign-off read -71 ps.
In the second round the same gap showed after each setup repair, and reading
the extraction again closed the question: the resizer times the nets of every
cell that it resizes, and of every buffer it inserts, on placement estimates,
which read faster than the routed wires that those nets keep. The round
therefore reads the extraction of every net whose pins are unchanged again
after each repair (flow/spef_drop_nets.py keeps it off the nets whose pins
changed) and repairs again on what it shows:

.. list-table::
   :header-rows: 1

   * - repair
     - the resizer's own figure (ps)
     - with the extraction read again (ps)
   * - 1 (10 ps margin, first try)
     - -17.2
     - -48.6
   * - 1 (30 ps margin)
     - -18.6
     - -44.5
   * - 2
     - -4.1
     - -34.6
   * - 3
     - +10.8
     - -29.9
   * - 4
     - +20.7
     - -27.5

The last worst path, ``u_rx_checker/in_data[23]`` to ``rx_block_good``,
spends 165 ps in one inverter that the resizer had made an INVx6: its output
net is a long routed wire, which the resizer saw as a short estimated one.

Clock edits
-----------

39 port registers arrived more than 40 ps from the clk mean at SS, all but
two behind one branch of the ungated tree that reaches the transmit
segmenter's west-edge registers through long wires from
``clkbuf_4_8_0_clk_regs`` to two fifth-level buffers and a repeater (to
``clkbuf_5_16__f_clk_regs``: 47 ps of wire, then 53 ps in the buffer). Each group of them got a leaf buffer beside it and
a repeater midway, fed from the point of their chain whose arrival, with the
clock-wire estimate, brought them nearest the mean:

.. list-table::
   :header-rows: 1

   * - new leaf
     - port registers
     - fed from
     - farthest from the mean, estimate (ps)
   * - ``eco2_port_clk_0``
     - 2 (``u_rx_deliver`` valid registers)
     - ``clknet_5_5__leaf_clk_regs``
     - 2.4
   * - ``eco2_port_clk_1``
     - 1
     - ``clknet_4_8_0_clk_regs``
     - 14.7
   * - ``eco2_port_clk_2``
     - 19
     - ``clknet_4_8_0_clk_regs``
     - 21.1
   * - ``eco2_port_clk_3``
     - 17
     - ``clknet_4_8_0_clk_regs``
     - 13.6

The clock-wire estimate had been checked against the extraction first: on
the five long tree nets of that branch it read within 3 ps of it (for example
46.2 ps for the 47.5 ps wire above). A first try that estimated the new nets
before the timer knew them as clock nets used the signal wire model and
chose points higher in the tree, from which the registers then came 87 ps
early on the clock-wire estimate; it was discarded. Moving the whole late
branch earlier was tried too and took setup to -125 ps at its other
registers.

``u_tx_segmenter/done_return``, whose clock pin had 89 ps of slew at SS on a
long wire from a BUFx24 of the fifth level, found no leaf within 40 ps of its
arrival, so it got a BUFx12f beside that driver. After the setup repairs two
registers, ``u_rx_checker/rx_done_valid`` among them, got their clock later by
delay buffers, since their outgoing paths and hold had room.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - cells
   * - eco2 (extraction, clock edits, repairs)
     - 23.2
     - -71.4, -2,626 on the extraction; -26.8, -26.8 after its repairs
     - -2.3 on the extraction; +10.0 after 106 hold buffers
     - 162,009
   * - eco2_route (detailed routing and fill)
     - 62.1
     - -55.0, -695 on global-route estimates
     - -21.9 at FF on global-route estimates
     - 162,009
   * - net_names
     - 0.1
     -
     -
     - 8 nets renamed

The router went from 41,859 violations after its first pass to 11,555, 730
and then 4 at its tenth iteration, where it stops: a spacing and three
end-of-line keep-outs at one spot on M2 between two window-tracker nets. That
is a pending row; a stage that routes the nets in the router's report again
is the next step.

Sign-off
--------

``signoff run signoff/walpole_arq.toml --record`` on the final database, with
extracted parasitics, both modes and the SS, TT and FF corners, side by side
with ``make -k own-checks``. A first run on the database before the
``net_names`` stage was stopped after its parasitics check failed: seven
delay-buffer nets shared their instances' names, and the timer read their
parasitics as partial; Icarus refused that netlist too. The figures below are
from the second run, on the renamed database. Against route-02:

.. list-table::
   :header-rows: 1

   * - check
     - route-02
     - route-03
   * - setup, func at SS
     - -71.4 ps, 152 endpoints, 2.6 ns in all
     - -43.9 ps, 37 endpoints, 0.42 ns in all, ``u_window_tracker/rotate_unit[0]``
       to ``aligned[315]``
   * - hold, FF
     - -0.8 ps, 1 endpoint
     - -4.7 ps, 1 endpoint, the scan path from ``u_rx_buffer``
       ``channel_data[8]`` to ``u_rx_checker/delay2_data[60]/SI``
   * - shift, reset bound
     - -359 ps, -659 ps at ``line_tx_valid``, -41 ps recovery
     - all pass (constraints of b485dd5)
   * - port skew at SS
     - 127 ps, 39 of 1,584 registers over 47 ps
     - 60 ps, 38 over, ``u_rx_deliver/skid_valid`` the worst
   * - clock slew at TT
     - 1 pin, 85 ps
     - none over 60 ps
   * - slew and capacitance at SS
     - 61 and 3 pins
     - 39 and 1 pins, worst 487 ps at ``u_tx_buffer/wire587/A``
   * - static IR drop
     - 1.51% on VDD, 1.66% on VSS
     - 1.51% on VDD, 1.66% on VSS
   * - routing
     - no marker
     - 4 markers at one M2 spot (a spacing, three end-of-line keep-outs), no open or short

The new leaves of the port registers came 40 to 60 ps later routed than
their clock-wire estimate had put them, so port skew improved but stays open;
the clock pin that had 85 ps of slew is within the limit behind its own
buffer. Setup improved from -71 to -44 ps, and its failing endpoints from 152
to 37, most of them the window tracker's ``aligned`` registers behind the
one-hot rotation.

The verdict was SIGNOFF FAIL, not signed off: 24 checks passed; routing
failed on the four markers, whose pending row was named ``routing:rules`` where
the items are ``rules/...`` (renamed since), and clocks failed only because
the clock-slew row had nothing left under it (removed); slack and electrical
were open under their rows. Power at the workload was 189.2 mW.

Our own checks all passed on the final netlist and database: the scan shift
through all 16 chains, the four-state reset on RTL and netlist, the R6 core
reset, each failing on its bad inputs, the SLVT share (20.68%), the banned
cells (0 of 162,009), the report cases (10 of 10) and the floorplan and scan
check (267 items). The pin order in the integration notes is regenerated from
this run; no pin moved.
