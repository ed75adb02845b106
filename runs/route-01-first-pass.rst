First pass to GDS
=================

Stage: ``make final`` from commit 2486fa5 (the frozen RTL) with the flow of
commit aa519d5 and the router's layer option dropped (f5ff00f), eight threads
up to global routing and fourteen for detailed routing. The clock stage was
rerun once after two tree buffers over a macro failed legalization, the
global routing stage once without its hold repair, and detailed routing once
after fill, which then lacked the RVT and SLVT fillers, had failed behind a
clean route. The figures are the
stages' own, at SS for setup and FF for hold, before extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS, TNS (ps)
     - hold WNS, TNS at FF (ps)
     - cells
     - what it did
   * - synthesis
     - 3.0
     -
     -
     - 124,672
     - 19,033 flops, 41 clock gates, 15,715 um2
   * - placement
     - 17.9
     - -113.4, -18,616
     -
     - 130,996
     - 6,361 buffers, most on the scan enable, then bounded setup repair
   * - clock tree
     - 4.3
     -
     -
     -
     - 40 gates cloned into groups of at most 48 flops, SRAMs moved up the
       tree
   * - repair after the tree
     - 30.1
     - -72.7, -2,336
     - -23.6, -67
     - 156,795
     - setup from -362 ps, then 13,772 hold buffers with the test controls
       free and 7,502 in functional mode
   * - global routing
     - 36.0
     - -172.6, -9,119
     - -81.5, -28,713
     - 156,652
     - no overflow, M3 the fullest at 46.6%; setup repair from -485 ps
   * - detailed routing and fill
     - 27.7
     -
     -
     - 156,652
     - router violations 41,085 after the first pass, then 6,577, 4,061,
       109, 1 and 0; 1.80 million vias; fill with every Vt's fillers
   * - GDS
     - 0.4
     -
     -
     -
     - merged with the cells' layouts through the platform's layer map

The placement is 100 ps worse than the -13.7 ps that the same RTL gave in a
scratch placement. The only flow change between the two keeps the scan flops
out of SLVT, which the kit update bans, and the worst paths now start at the
window tracker's ``rotate_unit`` registers, whose QN drives the bitmap
rotation selects. Repair after the tree brought setup back
to -72.7 ps. Global-route parasitics then cost 100 ps of setup and 58 ps of
hold, and hold was not repaired again at that stage.

The hold buffers, 21,274 in all, come from the tree's spread: flops of the
same chain sit on gated and ungated branches whose arrivals differ by up to
200 ps. Reordering the chains by clock leaf after the tree would remove most
of the scan part.

Sign-off
--------

``signoff run signoff/walpole_arq.toml --record`` on this database, with
extracted parasitics, both modes and the SS, TT and FF corners. The worst
figures of the failing checks:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - extent
   * - slack, setup
     - -167.1 ps at SS, func, ``u_tx_buffer/read_out_select[0]`` to
       ``txr_data[40]``
     - 929 of 42,897 endpoints, 17.5 ns in all
   * - slack, hold
     - -74.8 ps at FF, ``u_rx_checker/delay2_data[166]`` to a receive channel
       register
     - 1,338 endpoints, 20.6 ns in all
   * - slack, shift
     - -3.95 ns output setup, ``presetn`` to ``apb_pready``
     - 5 endpoints
   * - electrical
     - 823 ps slew on a transmit-buffer wire buffer (320 ps allowed)
     - 1,065 pins at SS, 54 over capacitance
   * - clocks
     - 98 ps from the mean at a port register (47 ps allowed); 226 ps clock
       slew at TT (60 ps allowed)
     - 422 of 1,584 port registers; 37 clock pins
   * - ir
     - VDD 3.99% (2.5% allowed), with a feed point per 43.2 um bump
     - VSS within
   * - drc
     - M6.W.2 and V7.M7.EN.1 at the grid's via stacks
     - 446 and 73 markers in the 256 windows that the deck ran

structure failed only on APB input bits that the registers do not read, now
listed under ``[[allow]]``. routing passed with the router's checker run
afresh. gatesim, equiv, rtl, crossings, lvs, grid and the rest passed. Power
at the workload and the typical corner is 189.2 mW, 120.6 mW of it in the
SRAMs. The run took 52 minutes and wrote ``runs/signoff.csv``.
