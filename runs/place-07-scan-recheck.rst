Scan recheck from leaf lookups, registered resync
=================================================

Stage: ``make place`` from a clean export of commit 71bf91c, eight threads,
12.6 minutes from synthesis to the placed database. Only the RTL changed
against place-06. The scan's second stage now looks up each leaf's candidate in
the next pending state and the aligned bitmap, so its third stage picks among
16 registered bits; the resync crosses to the receive units as a registered
arm signal; a local flop enables the beat-2 registers.

Synthesis gave 123,298 cells with 18,604 flops (15,283 um2); the lookups cost
about 3,300 cells in the window tracker. Setup at SS before and after the
bounded repair::

   Iter  | Resized |    WNS    |   StTNS    |   EnTNS    |  Viol
      0* |       0 |  -353.126 |   -99287.6 |   -91402.5 |   1863
   final |     815 |  -113.120 |   -94935.3 |    -9307.3 |    384

.. list-table::
   :header-rows: 1

   * - figure
     - place-06
     - place-07
   * - WNS after placement (ps)
     - -227.4
     - -110.1
   * - TNS after placement (ps)
     - -327
     - -8,734
   * - violating endpoints after repair
     - 10
     - 384
   * - cells
     - 124,402
     - 128,757
   * - SLVT share of placed cells
     -
     - 26.8%

The scan-to-offer group is gone. The worst groups left:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - start
     - end
   * - -110.1
     - 18
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/aligned``
   * - -38.4
     - 14
     - ``u_rx_deliver/tag_live2``
     - receive bank ``ce_in``
   * - -31.7
     - 11
     - ``u_rx_checker/unit_reset``
     - ``u_rx_checker/delay2_data``
   * - -24.0
     - 15
     - ``u_rx_tracker/rx_ack_seq``
     - ``u_rx_deliver/fetch_seq``
   * - -23.3
     - 17
     - ``u_window_tracker/take_low``
     - ``u_window_tracker/group_first_from_base``

The 384 failing endpoints are almost all the alignment of the control bitmap
(170 of the listed paths end on ``aligned``), which rotates the beat in the
cycle that it sits in the checker's input register. TNS got worse than in
place-06 because that group, hidden behind the scan path before, now takes the
repair passes. Scan stitching gave 15 clk chains of 1,230 or 1,231 flops and
one pclk chain of 141. The target of -47 ps is not met by this run.
