Timing-driven global placement
==============================

Stage: global placement, first trial of the flow, on a netlist of 134,000
cells in which the four receive units were still stand-ins of our own (the rest
was the units' RTL of that hour). ``global_placement -timing_driven
-routability_driven`` at density 0.62, six threads.

At its first timing-driven reweighting the placer resized the whole netlist in
place, and that pass moved through the 127,000 driver pins at about 12,700 pins
every four minutes::

   Iter   |    Area   | Removed | Inserted |   Pins
    12700 |     +0.0% |     354 |      538 |    114304
    25400 |     -0.0% |    1283 |      924 |    101604

That puts one reweighting near 40 minutes, and the placer runs several. We
stopped the run after 14 minutes. Global placement is now routability-driven
only, and timing is repaired after it with ``repair_design`` and
``repair_timing`` in the placement stage. Nothing else was measured.
