Bitmap rotation from pre-decoded selects
========================================

Stage: ``make place`` from a clean export of commit 905d0be, eight threads,
14.2 minutes from synthesis to the placed database. Only the window tracker
changed against place-07: the control bitmap is rotated by three one-hot AND-OR
stages whose selects are decoded in beat 1, instead of nine chained 2:1 stages
driven by the ack slot.

Synthesis gave 123,260 cells with 18,628 flops (15,529 um2). Setup at SS before
and after the bounded repair::

   Iter  | Resized |    WNS    |   StTNS    |   EnTNS    |  Viol
      0* |       0 |  -353.574 |  -100169.1 |  -314480.3 |   2328
   final |    1005 |   -94.513 |   -95442.6 |    -4964.9 |    437

.. list-table::
   :header-rows: 1

   * - figure
     - place-07
     - place-08
   * - WNS after placement (ps)
     - -110.1
     - -101.0
   * - TNS after placement (ps)
     - -8,734
     - -4,608
   * - cells
     - 128,757
     - 128,604
   * - SLVT share of placed cells
     - 26.8%
     - 25.8%

The alignment group is gone. What is left:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - start
     - end
   * - -101.0
     - 6
     - ``u_port_reset_east``
     - ``line_tx_valid``
   * - -73.6
     - 17
     - ``u_window_tracker/take_low``
     - ``u_window_tracker/group_any``
   * - -71.9
     - 22
     - ``u_rx_checker/rx_block_good``
     - ``u_window_tracker/scan_leaf_live``
   * - -27.6
     - 19
     - ``u_rx_checker/head_slot_raw``
     - ``u_rx_checker/accepted``
   * - -14.4
     - 6
     - ``line_tx_ready``
     - ``u_slot_arbiter/line_tx_data`` (126 endpoints)

The port gating path is six cells deep and fails on distance: the placer left
the east port reset synchronizer away from the ``line_tx_valid`` pin, which
has only 445 ps after its output budget. In place-06 the same path had +19 ps.
Pinning the port reset synchronizers and the output registers of each edge
next to their pins in the floorplan is the next flow change; the two tracker
groups and the checker's accept path go back to the RTL. ``line_tx_ready``
reaches the 257 output flops' load enables 14 ps late. The target of -47 ps is
not met by this run.
