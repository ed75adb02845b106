Trial clock trees on place-08
=============================

Stage: ``make cts`` and ``make cts_repair`` on the place-08 database (commit
905d0be), in scratch build folders, eight and four threads. These runs chose
the clock stage's structure. Latencies are at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - what we saw
   * - 1
     - stock builder, SRAM clock pins taken off and hung on the nearest leaf
       of the ungated register tree
     - The SRAMs' leaves lay up to 113 um away, so their clocks came 875 ps
       against the flops' 516 ps. 13,236 hold endpoints, worst -253 ps on the
       write pins. After repair setup was -380 ps with 5,489 hold buffers, and
       clock gate enables started 340 ps short, because a gate above 1,024
       flops sits high in its own subtree.
   * - 2
     - gates cloned to at most 48 flops each, SRAMs left on the builder's
       macro tree and moved up one buffer at a time
     - Flop latencies mostly 500 to 625 ps. SRAMs from 483 to 619 ps against
       a mean of 563 ps. Setup repair reached +0.06 ps, then hold repair with
       setup violations allowed put in 15,053 buffers and took setup back to
       -362 ps. Global routing closed with no overflow at 25% usage in 9
       minutes once the clock rules were off.
   * - 3
     - as 2, with gate and SRAM clusters of 8 within 40 um instead of the
       builder's 168 um
     - One leaf of trial 2 drove gates 180 ps of wire apart and forced a
       19-buffer hold chain on a scan path. The flops' spread stayed 450 to
       690 ps.

The clock stage keeps trial 3's structure. Hold repair no longer may break
setup, and the electrical repair is not run again on global-route
parasitics, where it had not finished after 40 minutes.
