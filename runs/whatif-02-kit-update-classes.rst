Kit update what-if on route-04, by path class
=============================================

Run whatif-02 times route-04's final database (RTL 2486fa5, flow 9d160fc) in
functional mode, once with the platform's RC and once with the kit update's,
and sorts every failing endpoint into a path class. The scripts are those of
the commit that adds this record, run from the working tree on 03ba66e.

What was run
------------

The kit views were written first, then the what-if, the bad cases, and one
extraction with the platform's rules as a control::

   python3 flow/kit_update.py --out build/whatif02/kit_update
   make -j2 whatif-classes WHATIF_DIR=build/whatif02/run KIT_UPDATE_DIR=build/whatif02/kit_update
   make kit-update-tests KIT_UPDATE_DIR=build/whatif02/kit_update KIT_UPDATE_TESTS_DIR=build/whatif02/kit_update_tests
   WHATIF_RUNS=platform WHATIF_CORNER=SS WHATIF_PARASITICS=extraction WHATIF_CLOCK_TREE=1 \
     KIT_UPDATE_DIR=build/whatif02/kit_update WHATIF_REPORT=build/whatif02/control/platform_extracted_SS.txt \
     openroad -exit -no_init -threads 2 flow/whatif_rc.tcl

``make whatif-classes`` starts four OpenROAD processes, one per RC and
corner, each with one corner's Liberty and the SRAM models loaded. The
platform's RC is sign-off's own SPEF of the database (SS and FF). The updated
RC is our extraction with the kit update's rules and the platform's cut
resistances, written at SS and read again at FF. Setup is timed at SS and
hold at SS and FF. The run took about 10 minutes with two processes of two
threads side by side.

The classes are found in the timing graph and the database on each run:

.. list-table::
   :header-rows: 1

   * - class
     - a failing path belongs to it when
   * - SRAM read
     - it starts at an output pin of a macro
   * - bitmap scan
     - it starts or ends at a register of the window tracker's three scan
       stages (``group_*``, ``scan_*`` and the ``offer_*`` registers of the
       pending offer, 275 registers in route-04)
   * - port
     - it starts at an input port or ends at an output port
   * - other
     - none of the above

A path that fits two classes counts in the first. No failing path of this run
fits two.

The kit update script
---------------------

``flow/kit_update.py`` now finds the banned cells by reading the kit: every
SLVT cell whose Liberty has an ``ff``, ``ff_bank``, ``latch`` or
``latch_bank`` group or the ``clock_gating_integrated_cell`` attribute, every
SLVT cell with a clock pin in the LEF, and in each Vt the inverter with the
least area and then the least input capacitance (``INVxp33``, which shares its
area with ``INVxp67`` and ``INVx1``). It stops when a layer of M1 to M5 is
missing from the router's layer RC, from the extraction rules or from the
routing layers of the technology LEF, when a rules table is short or holds a
line it does not read, and when a Vt of the LEF has no Liberty, no inverter,
or SLVT has no flip-flop, latch or clock gate.

::

   banned cells: 50 (10 clock gate, 4 clocked, LEF view only, 26 flip-flop, 6 latch,
   4 smallest inverter); extraction rows raised: 1400; written to build/whatif02/kit_update

The list is the earlier one plus the four SLVT ``DFHV2X`` flops, which the kit
gives a LEF view but no Liberty. The layer RC and rules files are the same
byte for byte as the earlier script's. ``make kit-update-tests`` passes all
15 cases, among them M3 taken out of the layer RC, Metal 4 taken out of the
rules and the SLVT sequential library removed from a copy of the kit, and the
three scripts pass on their unedited inputs.

Cause and fix of the first try
------------------------------

The clock tree builder escapes the slashes of the names it makes under a kept
module (``clkbuf_0_u_window_tracker\/holdoff_clk_split25`` in the database).
Sign-off's SPEF gives these names plain with the bar as its divider, and
``write_spef`` gives them plain with the slash as divider. A first trial that
read sign-off's SPEF into the database as it stands found no object for more
than 1,000 SPEF names and timed -26.2 ps, and the first updated run, which read
its own SPEF back with the slash, stopped at the annotation check (2,602 of
167,744 routed nets without parasitics). The what-if now takes the plain names
in memory (4,178 instances and nets) and gives its own SPEF the bar as
divider. With that, sign-off's SPEF gives sign-off's figures for this database
(setup -38.4 ps, 1,688.1 ps in all, 110 endpoints, hold +6.1 ps at FF), and
so does our extraction with the platform's rules in the control run. The
change between the two columns below therefore comes from the rules alone.

Results
-------

.. list-table:: Setup at SS
   :header-rows: 1

   * - class
     - worst slack, platform (ps)
     - worst slack, updated (ps)
     - failing endpoints, platform
     - failing endpoints, updated
     - TNS, updated (ps)
     - cells on the failing paths, updated
   * - SRAM read
     - +113.1
     - +66.0
     - 0
     - 0
     - 0
     - 0
   * - bitmap scan
     - +20.6
     - -22.4
     - 0
     - 23
     - -402.4
     - 111
   * - port
     - -38.4
     - -42.2
     - 110
     - 128
     - -1,992.4
     - 1,327
   * - other
     - no miss
     - -29.7
     - 0
     - 117
     - -860.1
     - 764
   * - all
     - -38.4
     - -42.2
     - 110
     - 268
     - -3,254.8
     - 2,202

The platform column's 110 port endpoints (1,215 cells on their paths) are
route-04's own misses. Hold passes with both RC sets: +9.1 ps and +11.7 ps at
SS, +6.1 ps and +6.1 ps at FF, the worst bitmap-scan hold at FF going from
+10.6 to +7.1 ps.

The update costs the SRAM read paths 47 ps and the bitmap scan 43 ps, where
the port paths lose 4 ps. The new scan misses are all stage 1 to stage 2
(``group_any_from_base`` into ``scan_low``, 20 endpoints) or into stage 1
(``base_therm`` into ``group_any_from_base`` and ``group_first_from_base``,
3). Most of the other class is in the receive
side: ``u_rx_deliver/fifo_count`` into the host output registers, skid and
FIFO (65), and ``u_rx_checker/rx_done_valid`` into ``u_rx_tracker/received``
(18).

What it means for the ECO
-------------------------

The census of the database counts 164,209 standard cells and no banned cell
(``flow/banned_count.py``), so the swap changes nothing. The repair has 268
setup endpoints to close, 158 of them new with the update, and their worst
paths hold 2,202 distinct cells, 1.34% of the standard cells, against a limit
of 8,210 changed instances (5%). That count is no estimate of the changes: one
resized driver can close many endpoints, and buffers, hold repair after the
setup repair and the nets rerouted come on top. It says that the ECO is a
timing repair of a few thousand cells at most, and the limit is 3.7 times the
count. The 110 port misses are the base's own, and closing them before freeze
leaves the ECO mainly the 158 endpoints that the update adds.

Not checked
-----------

- Shift mode and the TT corner were not timed, nor were slew and capacitance
  with the updated RC.
- The router's layer RC of the update was written but not used here. Its M1
  value is the platform's placeholder (1e-10), and ``set_wire_rc -signal``,
  which the ECO's estimates of changed nets use, is not raised by the update.
- The placement and global-route modes of ``flow/whatif_rc.tcl`` and
  ``make whatif-rc`` were not rerun. The three what-if cases of
  ``make report-tests`` were run by hand and still fail as expected, and the
  full target was not run.
- The what-if's own stops have no kept bad case. A missing scan-stage
  register was seen to stop it once while the register query was being
  written, and ``WHATIF_SPEF`` with two RC sets and the TT corner were seen
  to stop it by hand. The stop on a corner other than SS or FF was added
  after the run. A SPEF without a slash divider was not tried.
