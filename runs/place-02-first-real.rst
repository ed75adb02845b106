First placement of the full RTL
===============================

Stage: placement, on the 115,459-cell netlist. Floorplan 284.904 by
427.356 um (aspect 1.500), 51.97% starting utilization with the macros, the
array a 0.4 share of the spare width from the west edge. Routability-driven
global placement at density 0.62, scan stitch, legalization, then
``repair_design`` and ``repair_timing`` at SS with the functional SDC.

Global placement converged at iteration 1203 (overflow 0.0998) in about four
minutes. Stitching gave 15 clk chains of 1,159 or 1,160 flops and one pclk
chain of 141. Legalization moved cells 0.2 um on average (37.5 um at most,
1% more wire length). ``check_power_grid`` found both supplies connected and
``check_setup`` found no unconstrained endpoint.

``repair_design`` fixed 2,130 slew and 98 capacitance violations with 5,623
buffers in five minutes. Setup was then far from the target::

   [INFO RSZ-0094] Found 9183 endpoints with setup violations.
   WNS -856.572   StTNS -347487.2   EnTNS -2577010.0
   Worst u_window_tracker/acked[256]$_SDFF_PP0_/D

``repair_timing`` over 20% of the violating endpoints had not finished its
first pass after ten minutes, and we stopped it. The worst groups before any
setup repair, by start and end register:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - start
     - end
   * - -856.6
     - 27
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/acked``
   * - -792.0
     - 29
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/pending``
   * - -789.2
     - 27
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/base``
   * - -784.4
     - 27
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/credit_limit``
   * - -769.0
     - 27
     - ``u_window_tracker/restart_pending``
     - ``u_window_tracker/pending``
   * - -765.3
     - 30
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/holdoff_0``, ``holdoff_1``
   * - -698.0
     - 23
     - ``u_window_tracker/base_therm``
     - ``u_window_tracker/pending``

Depth counts the cells between the two registers. The received control block
goes from the checker's input register into the acknowledge, pending, base and
credit updates of the window tracker within one cycle, 27 to 30 cells deep
against the budget of 12 to 14. No setting of the flow closes 850 ps; these
paths have to be pipelined in the RTL.

Setup repair is now bounded (``-repair_tns 0 -max_passes 10``), and the next
run moves the macro array west so that the east strip, which holds about three
times the cells of the west strip, gets more room.
