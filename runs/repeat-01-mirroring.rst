Repeatability: cell mirroring after the repair
==============================================

Run rebuild-01 rebuilt route-02's flow from a clean checkout and found the
clock tree's database byte for byte the same, but the repair after the tree
came out different: its detailed placement reported 62,946 mirrored cells
where route-02 had 62,947, and every later stage then differed. To find the
step, we ran the repair after the tree (``flow/cts_repair.tcl`` of commit
03ba66e) twice from route-02's clock tree database, side by side at four
threads each, with nothing else changed.

What the two runs printed
-------------------------

Both logs are line for line the same through the electrical repair, the
setup repair, both hold repairs (15,400 and 6,154 hold buffers) and the
detailed placement (the same displacement and HPWL). They part at the first
line of ``optimize_mirroring``::

    run a: [INFO DPL-0020] Mirrored 62944 instances
           [INFO DPL-0022] HPWL after           1561720.4 u
    run b: [INFO DPL-0020] Mirrored 62949 instances
           [INFO DPL-0022] HPWL after           1561722.1 u

and the summaries then differ only in setup TNS (-945.1 and -945.4 ps) and
in the written databases.

We then read the repaired database from disk in two fresh sessions and ran
``detailed_placement`` and ``optimize_mirroring`` on it in each: the two
DEFs after detailed placement and the two after mirroring were byte for
byte the same. So ``optimize_mirroring`` gives the same answer for the same
database read from disk, but not for a database that is still in memory
after the repairs, whose objects the repairs created in a different order
from run to run. The cause lies in the tool; we did not trace it into its
source.

Fix
---

Every stage that mirrors cells (placement, and the repair after the tree)
now writes its database first and mirrors it in a session of its own
(``flow/mirror.tcl``), which reads it from disk. The stages after the repair
find their work by query of the database (port registers from the timing
graph, clock leaves from the tree, changed nets by comparing each net's
pins), never by a name, list or count from an earlier run.

Check of the fix
----------------

The new repair stage (``flow/cts_repair.tcl`` with the chains reordered,
then ``flow/mirror.tcl``; commit 210de73) ran twice more from run route-05's
clock tree database, side by side at two threads each. Both wrote the same
database byte for byte, both mirrored 55,503 cells, and that database is
also byte for byte the one that route-05's own stage wrote at eight threads.
