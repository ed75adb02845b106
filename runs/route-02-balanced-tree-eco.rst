Second pass: balanced clock tree, denser mesh and an ECO on the routed block
===========================================================================

Stage: ``make final`` from commit 2486fa5 (the frozen RTL) with the flow of
commit 5f9479b, eight threads throughout. Three changes came from the
sign-off of route-01:

- The grid's M5-to-M8 via stacks are six cuts tall, and M8 and M9 have a
  strap every 10.8 um per rail in place of 21.6 um (DRC at the stacks and the
  IR drop).
- After the clock tree, delay buffers bring every early branch up to the 75th
  percentile of the flops' arrivals, and the SRAM clock pins stay where the
  tree builder put them (setup, hold and port skew).
- A new stage repairs the routed block on its extracted parasitics and routes
  it again in detail (slew, hold and the shift mode's reset paths).

The figures in the table are the stages' own, at SS for setup and FF for
hold. Placement, the tree and global routing use estimated wires; the ECO's
first line is timed with the extracted SPEF of the routed block.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS, TNS (ps)
     - hold WNS, TNS at FF (ps)
     - cells
     - what it did
   * - synthesis
     - kept
     -
     -
     - 124,672
     - unchanged from route-01
   * - floorplan and global placement
     - 8.6
     -
     -
     -
     - new grid, 51.96% at floorplan
   * - placement
     - 5.4
     - -5.9, -8.5
     -
     - 130,252
     - 5,618 buffers, 1,256 resized
   * - clock tree
     - 6.5
     -
     -
     -
     - flops from 471-784 ps to 669-784 ps with 358 delay buffers
   * - repair after the tree
     - 24.9
     - -75.5, -945
     - +5.3, 0
     - 156,564
     - setup to +0.3 ps, then 15,400 hold buffers free and 6,154 in
       functional mode
   * - global routing
     - 36.0
     - -136.8, -2,570
     - -71.8, -13,886
     - 156,682
     - no overflow, M3 the fullest at 38.9%; setup repair from -451 ps
   * - detailed routing and fill
     - 53.3
     -
     -
     - 156,682
     - violations 45,313 after the first pass, then 8,738, 6,679, 267, 1, 1
       and 0; 1.81 million vias
   * - ECO on the routed block
     - 66.9
     - -145.4, -8,744 on the extracted SPEF; -21.0 and 1 endpoint after its
       repairs
     - -65.6 on the SPEF; +2.9 after its repairs
     - 161,230
     - 611 port buffers, 876 slew buffers and 203 resized, setup repair from
       -134.9 ps, 228 hold buffers; full detailed route again (50,060, 10,693,
       8,483, 511, 28, 9, 9 and 0 violations), 1.84 million vias
   * - GDS
     - 0.3
     -
     -
     -
     - merged with the cells' layouts through the platform's layer map

The placement met the trial-netlist target this time (-5.9 ps against
-47 ps), with the same RTL and placement settings as route-01, whose
placement ended at -113.4 ps. The only change ahead of placement was the
grid, which the placer does not see, so we take the difference for the
placer's sensitivity to its start and not for a fix.

The balancing worked as planned on the early side: no flop arrived more than
19 ps before the target of 688 ps. The late side stayed as built: 224 flops
on fifteen regs-tree leaves, most of them behind three long-wire repeaters,
arrived 47 to 90 ps after the mean of 690 ps on the tree stage's placement
estimate, and 37 of them are port registers (``u_tx_segmenter/push_keep_q``
and the segmenter's valid and ready registers, among others). Moving those flops to leaves nearer the mean was tried on the
tree stage's database and found homes for only 32 flops within 60 um, so the
step was dropped. The hold buffers after the tree stayed at 21,554 (route-01:
21,274), which suggests that the spread that costs them lies between chain
neighbours on different leaves more than between gated and ungated branches.
We have not counted it.

The setup repair at global routing ended at -61.2 ps in its own estimate and
at -136.8 ps once the nets it had changed were routed again, as in route-01.
The ECO, timed on the extracted SPEF of the routed block, took setup to -21.0 ps with one endpoint left and hold to +2.9 ps, and
the routed block after it has no router violation.

Sign-off
--------

``signoff run signoff/walpole_arq.toml --record`` on the final database, with
extracted parasitics, both modes and the SS, TT and FF corners, side by side
with ``make -k own-checks``. Against route-01:

.. list-table::
   :header-rows: 1

   * - check
     - route-01
     - route-02
   * - setup, func at SS
     - -167.1 ps, 929 endpoints
     - -71.4 ps, 152 endpoints, ``u_rx_checker/in_data[23]`` to
       ``rx_done_valid``
   * - hold, FF
     - -74.8 ps, 1,338 endpoints
     - -0.8 ps, 1 endpoint, ``u_rx_deliver/fetch_slot[5]`` to an SRAM
       address pin
   * - shift, reset bound
     - -134 ps setup, -3.95 ns at ``apb_pready``
     - -359 ps setup (114 endpoints), -659 ps at ``line_tx_valid``,
       -41 ps recovery
   * - slew and capacitance at SS
     - 1,065 and 54 pins
     - 61 and 3 pins
   * - port skew at SS
     - 98 ps (47 ps allowed)
     - 127 ps, 39 of 1,584 port registers over
   * - clock slew at TT
     - 37 pins over 60 ps
     - 1 pin over 60 ps (85 ps)
   * - IR drop, VDD
     - 3.99%, one point per bump
     - 1.51% with each bump's 16 um pad feeding its strap; 2.71% with one
       point per bump before the ECO
   * - DRC beyond a stock block's
     - 446 M6.W.2 and 73 V7.M7.EN.1 markers
     - none
   * - power at the workload
     - 189.2 mW
     - 188.9 mW

The shift-mode reset paths got worse although the ECO's setup repair ran with
the test controls free so as to see them. We have not traced why yet. The
likely cause is that the ECO estimated the reset nets it changed from
placement, and the second detailed route built them longer across the die
from the south edge.

Our own checks passed on the final netlist and database: the scan shift
through all 16 chains, the four-state reset on RTL and netlist, the R6 core
reset in mid-traffic, their bad-input cases, the SLVT share (19.9%), the
banned cells (none) and the 267 floorplan and scan items.
