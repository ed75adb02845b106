Per-unit reset registers and per-edge port resets
=================================================

Stage: ``make place`` from a clean export of commit 5d44864, eight threads,
11.1 minutes from synthesis to the placed database. Only the RTL changed
against place-05: every unit registers the core reset once more, and the host
and line ports are gated by synchronizers of their own.

Synthesis gave 119,107 cells with 18,537 flops and 40 clock gates. Setup at SS
before and after the bounded repair::

   Iter  | Resized |    WNS    |   StTNS    |   EnTNS    |  Viol
      0* |       0 |  -426.983 |  -101268.9 |   -23158.3 |    584
   final |     396 |  -221.742 |   -95663.8 |     -335.1 |     10

.. list-table::
   :header-rows: 1

   * - figure
     - place-05
     - place-06
   * - WNS after placement (ps)
     - -321.1
     - -227.4
   * - TNS after placement (ps)
     - -335,770
     - -327
   * - violating endpoints after repair
     - 5,768
     - 10
   * - cells
     - 123,607
     - 124,402

The reset groups are gone: the worst port gating path, from
``u_port_reset_east`` to ``line_tx_valid``, now has +19 ps. Two groups are left:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - start
     - end
   * - -227.4
     - 20
     - ``u_window_tracker/scan_low``
     - ``u_window_tracker/offer_reissue``
   * - -14.0
     - 19
     - ``u_rx_checker/in_data``
     - ``u_window_tracker/aligned``

The first is the scan's last stage into the registered offer, which goes back
to the RTL. The target of -47 ps is not met by this run.
