First synthesis of the full RTL
===============================

Stage: synthesis (``make synth``), ``WINDOW_BLOCKS`` = 512, flow script
``flow/synth.tcl`` with LVT, RVT and SLVT at SS, flops mapped to LVT
``DFFHQNx1``, ABC mapping with a 943 ps delay target.

The first run stopped in ``check -assert``: ``arq_rx_buffer`` holds its channel
write data in an array written under one gated clock per element, and Yosys
inferred a memory it could not map (``write clock 1 is incompatible with other
clocks``). We read the sources with ``--no-implicit-memories`` so that every
array stays registers, and the run passed.

.. list-table:: cells by unit
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - plan (cells)
   * - ``arq_window_tracker``
     - 44,935
     - 4,900
     - 18,000
   * - ``arq_rx_deliver``
     - 13,234
     - 1,560
     - 3,000
   * - ``arq_tx_segmenter``
     - 12,253
     - 1,700
     - 6,000
   * - ``arq_ctrl_builder``
     - 8,689
     - 1,241
     - 5,000
   * - ``arq_slot_arbiter``
     - 8,649
     - 1,307
     - 2,500
   * - ``arq_rx_checker``
     - 7,990
     - 1,066
     - 4,500
   * - ``arq_rx_buffer``
     - 6,516
     - 787
     - 4,500
   * - ``arq_tx_buffer``
     - 5,584
     - 762
     - 4,500
   * - ``arq_rx_tracker``
     - 5,468
     - 647
     - 4,000
   * - ``arq_apb_regs``
     - 3,529
     - 448
     - 3,000
   * - ``arq_counters``
     - 2,659
     - 327
     - 1,500
   * - total
     - 119,546
     - 14,746
     - 55,000

The netlist has 17,811 flops, 34 clock gates and 20 macros. Of the cells,
15,482 are inverters and 10,512 buffers; every flop is ``DFFHQNx1``, whose only
output is inverted, and the unit boundaries keep ABC from absorbing many of
those inverters. SLVT cells are 23.9% of the total (limit 35%).

The count is 2.4 times the plan and above the ceiling of 100,000 cells in the
locked limits, so the sign-off ``size`` check cannot pass with this RTL. The
window tracker alone is 2.5 times its estimate.

A later synthesis of the same day's RTL, after further unit changes, gave
115,459 cells, 17,544 flops and 39 clock gates (14,289 um2); the placement runs
use that netlist.
