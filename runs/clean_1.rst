Run clean-1: a clean make signoff stopped at the partition's sign-off
=====================================================================

Run clean-1 was ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit c585a29 with an empty ``build/``, at 8 threads and 6 sign-off jobs. The partition's flow reproduced run part-10 up to the swap stage exactly (the same ``eco_after`` report, +5.4 ps setup and +6.7 ps hold), and the resizing round then made its two swaps after the route, as planned, for +5.2 ps setup and +6.2 ps hold. The partition's sign-off failed in three checks that had passed in runs part-9 and part-10:

.. code-block:: text

   FAIL  routing
           fail rules/Min_Area/M4: 1070 in .../routing/violations.txt: _00068_ at 71.562 161.340 um, ...
           fail rules/Min_Area/M5: 525 in .../routing/violations.txt: _00585_ at 101.100 175.500 um, ...
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 17509 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 1352 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 73.485 um, ...
   SIGNOFF FAIL egs_part (not signed off): 25 passed; failed: routing, drc, lvs

The resized database was 155.2 MB against 134.6 MB in run part-10, and its DEF held every net as one compacted path with the vias inline, where run part-9's and part-10's DEFs list each routed segment on its own. The cause is the new swap step. It runs after the round's extraction in the same OpenROAD session, and the extraction had reordered every net's wires in memory. The round wrote its database once more after the swaps, and that database carried the reordered wires, which had lost the router's short patch segments (the minimum-area misses) and changed wire ends at vias. KLayout then joined some of the reordered paths and dropped the extension that the database gives an inner point, which made the four wires that LVS missed.

The resizing round now lists its swaps, and ``flow/resize_swaps.tcl`` makes them in a new session on the database that the round wrote right after its route, so no database is written after an extraction. The run was stopped during the top's global route, and a clean run started from the fix (commit e9ee6b9).

A trial of the new step on run part-10's swap-stage database, in a scratch folder beside that run, stopped with its own error:

.. code-block:: text

   [ERROR FLW-0093] resize swap: no instance u_lane.product_e9[290]$_DFF_P_

The swap list holds the timer's names, and the database keeps the netlist's escapes in bus indices (``u_lane.product_e9\[290\]``). The step now looks the name up in both forms, and on the same database it made both swaps (``resize swaps: 2 made on the routed database``), writing a database of 134.6 MB, the size of run part-10's. The clean run of commit e9ee6b9 would have stopped at the same error, so it was stopped during the partition's route and started again from commit d59faba.

Not run in clean-1: the top's sign-off, the own checks and flat timing.

The trial went on through the final stage and the GDS in the same scratch folder, and ``signoff run signoff/egs_part.toml --only routing,drc,lvs,slack,electrical`` on it gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  drc          3 of 3 items passed, 861 s

Its final DEF lists each routed segment on its own again, as in run part-10.
