Kit update what-if on route-01
==============================

``make whatif-rc`` timed the routed and filled database of route-01 (RTL
2486fa5) at SS in functional mode twice: with the platform's extraction rules
and with the kit update's rules, whose M1 to M5 capacitance per unit length is
12% higher (``flow/kit_update.py``). Each RC set is extracted, written as SPEF
and read back in an OpenROAD process of its own, with only the SS Liberty and
the SRAM models loaded, as sign-off times it. The script is from commit
891490c.

The first version of the script extracted but never read the SPEF, so both
sets timed bare wires and gave the same +124.6 ps. With the SPEF read, the
platform RC gives sign-off's own figures for this database exactly.

.. list-table::
   :header-rows: 1

   * - RC
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worst endpoint
   * - platform
     - -167.1
     - -17.51
     - 929
     - ``u_tx_buffer/txr_data[40]`` from ``read_out_select[0]``
   * - kit update
     - -230.1
     - -85.13
     - 2,616
     - ``u_tx_buffer/txr_data[80]`` from ``read_out_select[0]``

The same path family stays worst, about 63 ps worse, and the failing
endpoints almost triple. So the ECO onto the kit update needs real setup
repair on top of the swap of banned cells, and the base should leave it some
margin. The count of banned cells in route-01 was 0 (``make banned-count``),
since the flow already keeps scan flops out of SLVT.

Not checked: the placement and global-route modes of the script were not rerun
after the change, and a second extraction in one OpenROAD process was not
tried, so the make target keeps one process per RC set.
