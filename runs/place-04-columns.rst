Scan chains in columns, legalizer reach, deciding run
=====================================================

Stage: placement, on the netlist of place-03 (115,830 cells before taps and
repair). Changes against place-03: scan chains follow vertical bands and
start and end at the south edge, the shift SDC gives the resets an input
delay from the tester clocks, and detailed placement may move a cell up to
2,000 sites and 400 rows. The first attempt stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 52 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the 52 cells, 43 were ``repair_design`` buffers of ``u_tx_buffer`` that had
landed over a macro, about 40 um from the nearest row and beyond the default
reach of 500 sites and 100 rows. With the wider reach the run completed.

.. list-table::
   :header-rows: 1

   * - figure
     - before setup repair
     - after placement
   * - WNS (ps)
     - -903.9
     - -563.1
   * - TNS (ps)
     - -2,845,985
     - -1,630,778
   * - violating endpoints
     - 10,943
     - 7,544
   * - cells (without taps)
     -
     - 121,332
   * - taps and end caps
     -
     - 14,075
   * - utilization (cells, taps, macros)
     - 51.95% at floorplan
     - 53.17%

``repair_design`` fixed 1,970 slew and 48 capacitance violations with 5,287
buffers. The bounded setup repair moved 908 cells to a faster Vt and upsized
104. The target for this stage, -47 ps, is missed by 516 ps.

The worst groups after placement, by start and end register (depth counts
cells between the registers):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - endpoints
     - start
     - end
   * - -563.1
     - 34
     - 119
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/holdoff_0``, ``holdoff_1``
   * - -550.2
     - 36
     - 46
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/pending``
   * - -544.4
     - 31
     - 29
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/acked``
   * - -534.7
     - 33
     - 6
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/inflight``

Before repair the list went on with the core reset: from
``u_core_reset_sync.stage2`` to the port ``line_tx_valid`` (-607 ps, 10 cells),
to ``line_rx_ready`` (-400 ps) and to 260 entries of ``u_slot_arbiter``
(-276 ps, 13 cells), all through the reset's buffer tree of about 17,000
loads. The scan outputs no longer appear. ``make check-flow`` passed all 267
items on this database, with 15 clk chains of 1,162 flops and one pclk chain
of 141.

The early sign-off (``signoff run signoff/walpole_arq.toml --early`` on the
global placement) passed lock, placement (taps), exceptions and constrained,
and failed sdc only because the configuration has no ``[[timing.port]]``
entry for the scan ports, the clock and reset ports' driver, and any port in
the shift mode.
