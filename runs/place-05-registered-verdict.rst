Registered verdict and precomputed tracker updates
==================================================

Stage: ``make place`` from a clean export of commit 0464f7f, eight threads,
16.7 minutes from synthesis to the placed database. The flow settings are
those of place-04; only the RTL changed.

The RTL changes answer the worst groups of place-04. The checker registers
its CRC verdict, and the window tracker registers acknowledge and report masks
per slot while the beats arrive, so the commit is an AND-OR of registers. The
transmit buffer returns write credits instead of a same-cycle ready, and the
unit flops take a registered copy of the core reset.

Synthesis gave 118,229 cells with 18,528 flops and 40 clock gates (14,766 um2
of cells). Setup at SS before and after the bounded repair::

   Iter  | Resized |    WNS    |   StTNS    |   EnTNS    |  Viol
      0* |       0 |  -496.191 |  -108727.3 | -1814028.9 |  11046
   final |     658 |  -324.196 |  -101767.8 |  -304036.2 |   5768

.. list-table::
   :header-rows: 1

   * - figure
     - place-04
     - place-05
   * - WNS before repair (ps)
     - -903.9
     - -496.2
   * - WNS after placement (ps)
     - -563.1
     - -321.1
   * - TNS after placement (ps)
     - -1,630,778
     - -335,770
   * - cells
     - 121,332
     - 123,607
   * - utilization
     - 53.17%
     - 53.29%

The worst groups after repair, by start and end register:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - depth
     - start
     - end
   * - -321.1
     - 18
     - ``u_window_tracker/scan_low``
     - ``u_window_tracker/offer_reissue``
   * - -180.1
     - 13
     - ``core_reset`` (registered copy)
     - ``u_rx_checker/delay2_data``
   * - -179.4
     - 15
     - ``core_reset`` (registered copy)
     - ``u_window_tracker/base_therm``
   * - -170.6
     - 18
     - ``u_window_tracker/rx_resync``
     - ``u_rx_deliver/fetch_seq``
   * - -166.6
     - 10
     - ``u_rx_checker/in_valid``
     - ``u_window_tracker/end_therm``
   * - -125.3
     - 6
     - ``u_core_reset_sync``
     - ``line_tx_valid``

The reset groups come from one registered copy driving about 17,000 loads and
from one synchronizer gating ports on both long edges; commit 5d44864 gives
each unit its own reset register and each long edge its own port reset
synchronizer. The scan, resync and thermometer groups go back to the RTL.
The target of -47 ps is not met. No clock tree, routing or hold figures exist
for this run.
