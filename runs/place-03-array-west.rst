Macro array moved west, bounded setup repair
============================================

Stage: placement, on the 115,830-cell netlist of that hour. Changes against
place-02: the macro array starts a quarter of the spare width from the west
edge instead of 0.4, which widens the east strip from 57 to 71 um, and setup
repair is bounded to ten passes on the worst endpoint.

Global placement converged at iteration 1301 and the stage took 6.4 minutes
with stitching and legalization. ``repair_design`` fixed 1,945 slew and 80
capacitance violations with 5,210 buffers. Setup before and after the bounded
repair::

   Iter  | Resized |    WNS    |   StTNS    |   EnTNS    |  Viol
      0* |       0 | -1008.668 |  -329214.2 | -2511942.5 |   8849
   final |     930 |  -687.503 |  -250987.4 | -1648451.5 |   7624
   [INFO RSZ-0051] Resized 930 instances: 88 up, 0 up match, 0 down, 842 VT

Most of the gain came from moving 842 cells to a faster Vt. We stopped the run
by mistake during the detailed placement that follows, so it has no final
report, utilization or picture.

The RTL had changed since place-02, and the worst group got deeper: from the
checker's input register to the window tracker's pending bits, 37 cells and
-1,008.7 ps before repair. Groups by start and end register before repair:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - endpoints
     - start
     - end
   * - -1008.7
     - 37
     - 512
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/pending``
   * - -913.6
     - 37
     - 1,024
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/holdoff_0``, ``holdoff_1``
   * - -887.3
     - 34
     - 512
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/acked``
   * - -881.8
     - 35
     - 41
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/credit_limit``, ``base_slot``, ``base``
   * - -822.6
     - 35
     - 512
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/inflight``
   * - -541.4
     - 9
     - 1
     - ``u_core_reset_sync.stage2``
     - port ``line_tx_valid``
   * - -503.1
     - 18
     - 16
     - ``u_window_tracker/base_therm``
     - ``u_window_tracker/timer_busy_group``
   * - -490.9
     - 1
     - 6
     - last flops of chains 6 to 14
     - ports ``scan_out``
   * - -439.6
     - 22
     - 1
     - ``u_window_tracker/restart_pending``
     - enable of ``u_window_tracker/u_holdoff_gate``
   * - -379.3
     - 18 to 24
     - 60
     - ``u_tx_buffer/pending``
     - ``u_tx_segmenter`` block state (``next_seq``, ``bb_*``)

Two of these are ours. The scan outputs failed because the chains ran along
horizontal bands and the upper chains ended 400 um from their ports on the
south edge; chains now run in vertical columns and start and end at the south
edge. The output valid path carries the core reset through its buffer tree of
about 17,000 loads to the east edge within 445 ps; a separate reset copy for
the output gating would take it off that tree.
