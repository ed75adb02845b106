Kit update what-if on route-04b
===============================

Run whatif-03 repeats whatif-02's method on route-04b, the database that
passed sign-off as ``walpole_arq-r04b`` (RTL 2486fa5, flow 8fe6217), with the
kit views of whatif-02::

   make -j2 whatif-classes FLOW_VARIANT=r04b WHATIF_ODB=build/r04b/final/walpole_arq.odb \
     WHATIF_DIR=build/whatif03 KIT_UPDATE_DIR=build/whatif02/kit_update

The platform's RC is sign-off's own SPEF of route-04b, and with it the run
reads sign-off's figures (+5.2 ps of setup at SS, +3.3 ps of hold at FF).
From ``classes.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - platform's RC
     - update's RC
   * - setup at SS
     - +5.2 ps, no failing endpoint
     - -25.8 ps, 137 endpoints, -1,188 ps in all
   * - of which bitmap scan
     - +21.1 ps
     - -22.0 ps, 23 endpoints, 111 cells
   * - of which other
     - no miss
     - -25.8 ps, 114 endpoints, 750 cells
   * - port paths, worst
     - +12.2 ps
     - +3.3 ps
   * - SRAM read paths, worst
     - +113.1 ps
     - +66.0 ps
   * - hold at SS and FF
     - +8.3 and +3.3 ps
     - +11.7 and +2.6 ps

The failing paths hold 861 distinct cells, 0.53% of the 163,823 standard
cells, and the database has no banned cell, so the ECO's size is well under
the 5% limit (8,191 instances), before the buffers, resizing and rerouting
that repair adds. Against route-04 (whatif-02: 268 endpoints, 128 of them
port paths) the port misses are gone with the port budgets counted as
sign-off does, and the update's own share is what remains: the bitmap scan
and the receive deliver unit's paths. Shift mode, TT and slew under the new
RC were not run.
