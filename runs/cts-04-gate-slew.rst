Clock pin slew behind the gate copies
=====================================

A ``signoff run signoff/walpole_arq.toml --only
clocks,ir,routing,sdc,constrained,exceptions,goals,record`` with its own
output folder, on rebuild-02's final database (flow 6500ea6), passed ir,
routing, exceptions, constrained and sdc, and failed the clock check on
slew at TT::

    FAIL  clocks       14 of 16 items passed, 3353 s
            fail slew/func/TT: 117.29 ps (at most 60), u_window_tracker/report_update[336]$_SDFF_PP0_/CLK; 2363 of 19033 pins over
            fail slew/shift/TT: 117.29 ps (at most 60), u_window_tracker/report_update[336]$_SDFF_PP0_/CLK; 2363 of 19033 pins over

(goals had no bench or floorplan figures to judge in a partial run, and
record found the wire length 2.8% below route-04's.) Route-04b had passed
the same item at 30.6 ps, before the clock stage let the gate copies drive
their flops (cts-03).

What drives the slow pins
-------------------------

We read the slew of every register clock pin from sign-off's TT tables and
looked up each pin's driver in the database. Of the 2,363 pins, 2,362 sit
behind 100 ICGx5 gate copies that drive 32 to 43 flops each, and one,
``u_tx_segmenter/done_return``, at 75.3 ps, hangs on a net that a BUFx24
of the tree drives together with three leaf buffers 83 um away. The worst
slew of each ICGx5 copy by its number of loads (the gate's own output
included):

.. list-table::
   :header-rows: 1

   * - loads
     - copies
     - mean worst slew (ps)
     - highest (ps)
   * - 9 to 12
     - 35
     - 21.3
     - 27.8
   * - 17 to 20
     - 92
     - 33.9
     - 53.1
   * - 21 to 24
     - 2
     - 38.4
     - 41.5
   * - 29 to 32
     - 8
     - 42.9
     - 48.2
   * - 33 to 36
     - 276
     - 55.8
     - 117.3
   * - 37 to 44
     - 78
     - 57.5
     - 82.9

The copies near the limit also spread widest: at 17 loads the worst one
has a 36.6 um box. Liberty gives ICGx8DC 61% of ICGx5's output transition
at the same load (45.5 against 74.3 ps at 46 fF), for a clock pin of
6.2 fF instead of 2.3 fF.

Trials
------

Both trials ran the clock stage of commit 853b0dc from rebuild-02's placed
database at four threads, outside the repository, and were timed at TT
with the placement estimate (``set_wire_rc -clock -layer M5``, as the flow
estimates). On that estimate rebuild-02's own tree read 71.1 ps at worst,
with 832 pins over 60 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - gates
     - worst flop slew at TT (ps)
     - pins over 50 ps
     - flops' mean at SS (ps)
     - flops after their gate's pin (median, ps)
   * - rebuild-02: up to 48 flops, ICGx5
     - 504
     - 71.1
     - 6,039
     - 632
     - 50
   * - a: up to 16 flops within 30 um, ICGx5
     - 1,142
     - 59.1 (branch flop), then 34.9
     - 1
     - 582
     - 34
   * - b: up to 24 flops within 40 um, ICGx8DC
     - 879
     - 59.1 (branch flop), then 34.6
     - 1
     - 582
     - 28

The one pin over 50 ps in both trials is ``done_return`` on the branch net.
Trial b has the lower slews with fewer copies, so the clock stage now
clones gates above 24 flops and swaps the direct drivers for ICGx8DC
(``CTS_GATE_SINKS``, ``CTS_GATE_CELL``). A flop that the builder leaves on
a net that also feeds tree buffers now gets a BUFx4 of its own beside it.
In trial b's tree two flops matched that query, ``done_return`` and
``u_rx_deliver/fifo_read`` (34.6 ps, on a wire buffer's net).

Rebuild-04
----------

Rebuild-04 runs ``make signoff`` of 0f8e57e in rebuild-02's clean checkout,
with synthesis to placement kept by their input digests. Its clock stage
(20.1 min at 12 threads) printed::

    41 clock gates, 838 copies added
    873 of 879 clock gates drive their flops as ICGx8DC_ASAP7_75t_L, 3185 tree buffers removed
    2 flops on branch nets get a buffer of their own
    879 gates on clk: flops 17 to 86 ps after the gate's clock pin, median 28

On the placement estimate at TT its worst register clock pin reads 27.8 ps
(``u_window_tracker/acked[325]``) and none is over 50 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild-03 (rebuild-02's tree)
     - rebuild-04
   * - repair after the tree: setup at SS, hold at FF
     - +0.2 ps, +4.5 ps
     - 0.0 ps, +4.6 ps
   * - hold buffers, cells, cell area
     - 9,351; 142,713; 20,086.8 um2
     - 9,174; 142,540; 20,504.0 um2
   * - global route: setup at SS (in all)
     - -48.8 ps (-1,835 ps)
     - -64.1 ps (-4,677 ps)
   * - global route: hold at FF (in all)
     - -28.7 ps (-2,039 ps)
     - -11.7 ps (-394 ps)
   * - overflow
     - 0
     - 0

The worst paths at global route are again ``rotate_unit[*]`` to
``aligned[*]`` in the window tracker, the class that rebuild-02's post-route
rounds closed. The cell area rises by 418 um2, most of it the ICGx8DC
copies (0.70 um2 against 0.32 um2 each).

The estimate read 71.1 ps where the routed block read 117.3 ps, so these
figures show the direction, not the routed slew. Rebuild-04's sign-off
decides the item.
