REBUILD-07: the RTL of 65ecc2e laid out again on a replaced machine
====================================================================

Stage: ``make final`` of commit e5a9aae in a clean checkout, from an empty
``build/``, twelve threads. The RTL is that of 65ecc2e, as in rebuild-06.
Rebuild-06 stopped in the route of its post-route round 3, and its build
was lost with the machine, so the layout started again from an empty
``build/``.

The flow is rebuild-06's (18bf41a) up to detailed routing. The post-route
rounds changed at e5a9aae in how long they take, not in what they compute:

- ``flow/spef_merge.py``, which writes the extraction with the round's
  changed nets taken from their placement estimates, copies the extraction
  as bytes between the blocks that it drops instead of line by line. On the
  design's own placement estimate (114 MB, with and without a name map,
  0 to 3,460 nets) it wrote the same bytes as before in about half the
  time; ``make spef-merge-test`` checks it in CI on a hand-written case.
- Where the slow and fast estimates of a round are the same bytes, one
  merged file is read for both corners, since their merged files would be
  the same bytes too.
- The rounds' logs give the seconds since the round began after each step
  (``elapsed:`` lines), so that the next change can go where a round's
  time goes.

Machine
-------

The replaced machine has 15 cores at 2.0 GHz. Every stage took longer than
on rebuild-06's machine with the same thread count, 1.5 to 2.2 times as
long: synthesis 5.5 minutes against 3.4, global placement 11.0 against 7.0,
the clock stage 57.4 against 34.0 and global route 55.4 against 25.4.

Stages
------

Every figure up to the extraction before post-route round 1 is the same
as rebuild-06's, to the last digit of each stage's summary, as the flow's
fixed thread count is meant to give.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result (the same as rebuild-06's)
   * - synthesis, floorplan
     - 5.5, 0.5
     - 123,276 cells, 19,034 flops, 41 clock gates, 15,628 um2; 51.88%
   * - global placement, placement
     - 11.0, 7.2
     - the same 16 chains; +0.2 ps at SS, 128,976 cells, 18,741.4 um2,
       53.30%
   * - clock tree, repair after the tree
     - 57.4, 26.9
     - -77.9 ps at SS (-467.1 ps in all), hold +1.5 ps at FF, 140,592
       cells, 20,395.5 um2, 54.66%
   * - global route
     - 55.4
     - -45.2 ps at SS (-1,808.9 ps in all), hold -16.8 ps at FF
       (-1,016.3 ps in all), 140,685 cells, 54.67%
   * - detailed route
     - 83.5
     - 0 violations after its last iteration (43,594, 8,541, 6,693, 237, 1
       and 0 after each iteration, as in rebuild-06)
   * - post-route round 1
     - running
     - extraction before it: -129.5 ps at SS (-15,106.0 ps in all), hold
       -15.4 ps at FF, 1,114 slew and 43 capacitance pins, as in rebuild-06;
       759 wires split; the three setup repair passes left -39.8, -7.9
       and +4.2 ps and the two hold passes -6.8 ps on the merged parasitics

Where a round's time goes
-------------------------

Round 1's log gives, in seconds since the round began: the database and
constraints read at 55, the extraction (2 minutes, 295 MB of SPEF) read
for both corners after a placement estimate at 229, the wires split and
timed on merged parasitics at 619, ``repair_design`` done at 700 and timed
at 932, the three setup repair passes done and timed at 2,879, 3,604 and
3,999 (the first repair alone about 1,700), and the two hold repair
passes at 4,395 and 4,728. Each timing on merged parasitics took
about 4 minutes: a placement estimate of every net, the merge, one read of
the merged SPEF per corner and the timing update. The merge itself took
4.3 seconds where the line-by-line merge of 5ff7bdd took 11.7, and both
wrote the same bytes from this round's extraction and estimate (759
nets). The slow and fast estimates were the same bytes, so one merge
served both corners. A round times on merged parasitics up to ten times,
so the reads and the setup repair are where its time goes; a partial SPEF
read over the extraction is no way to cut the reads, since on the placed
database it dropped the parasitics of every net that it did not name.

What this run does not show yet
-------------------------------

The run was past the hold repair of post-route round 1 when this record
was written, and was stopped in that round by the end of the session.
It has no final database, gate-level run of a final netlist, port skew, DRC, LVS,
power or IR-drop result, and no sign-off. ``make final`` in the same
checkout goes on from the first unfinished round, since each round keeps
its result under a digest of its input and the stage's inputs.
