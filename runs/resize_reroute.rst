Trial reroute-part: the resizing round's second session
=======================================================

Commit 29c8326 splits the resizing round. ``flow/eco_resize.tcl`` repairs, legalises and finishes the incremental global route as before, then writes ``5_resize_groute.odb`` (with the router's guides) and tries the incremental detailed route. If the router stops with an error, as the top's did in run clean-3 (``vector<bool>::_M_fill_insert``, ``clean_3.rst``), the session writes the marker ``eco/resize_reroute.txt`` and ends. ``flow/resize_reroute.tcl``, which make runs next in a new session, does nothing without the marker; with it, it loads ``5_resize_groute.odb``, destroys every signal wire and routes the whole level again from the guides. Both sessions end in the same tail (``flow/resize_tail.tcl``: fill, checks, ``5_resize.odb``, extraction, the list of threshold swaps), and ``flow/resize_swaps.tcl`` makes the swaps in a third session as before. The split follows trial resize-fresh of ``clean_3.rst``, where the same full reroute in a new session reached 0 violations and the one in the session whose router had stopped left 58.

What was run
------------

The top's round needs about 30 GB, and run clean-4 was routing beside it, so the second session was tried on the partition, whose router does not stop. A scratch folder held copies of run clean-3's partition ``5_eco.odb`` and its SPEF; the three sessions ran there with the partition's settings at 4 threads, and the marker was written by hand between the first and the second session.

.. code-block:: text

   session 1 (flow/eco_resize.tcl, incremental route completed, no marker):
     egs_part resizing round: 19 cells new or resized, 2 threshold swaps after routing; slew, capacitance
       and fanout misses 8 to 0; setup 8.8 to 9.2 ps, hold 12.3 to 12.9 ps with extracted parasitics
   marker written by hand: "forced marker for the test"
   session 2 (flow/resize_reroute.tcl):
     resize: routing again after the router's error: forced marker for the test
     resize: 29593 signal wires destroyed, the level is routed again from its guides
     [INFO DRT-0199]   Number of violations = 10310, 1771, 1472, 82, 3, 2, 2, 0   (40 min 41 s, peak 14.0 GB)
     resize: every supply pin is connected
     after route: worst setup slack 3.1 ps, worst hold slack 6.2 ps
     egs_part resizing round: 19 cells new or resized, 5 threshold swaps after routing; slew, capacitance
       and fanout misses 8 to 0; setup 8.8 to 5.3 ps, hold 12.3 to 12.1 ps with extracted parasitics
   session 3 (flow/resize_swaps.tcl):
     resize swaps: 5 made on the routed database

Result
------

The first session gives the same summary as run clean-3's round, so the split changes nothing where the incremental route completes. The second session routes the whole partition from the guides to 0 violations, with the same checks and tail, and its database takes the swaps. A full reroute costs the partition 3.7 ps of setup against the incremental route (5.3 against 9.2 ps, both after the swaps), inside the setup target of the swap stage.

Not shown here: the marker written by the router's own error. The error handler is the one that caught the top's error in run clean-3; in the new commit it writes the marker and ends the session in place of rerouting. Run clean-4 (``clean_4.rst``) takes that path on the top. The scratch databases were not signed off.
