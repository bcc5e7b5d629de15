Run clean-3: make signoff with the partition's hold cells reduced
=================================================================

Run clean-3 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 1717ad4 with an empty ``build/``, at the defaults of 8 threads and 6 sign-off jobs. Its new steps are the scan chains restitched by clock leaf in the partition's tree stage, and the HB delay cells for the partition's hold repair (``part_hold_cells.rst``). It started at 17:11.

Partition
---------

The partition's stages gave the figures of trial hold-b up to the resizing round:

.. code-block:: text

   Restitched 4160 flops on core_clk by clock leaf (519 leaves) into chains of 832, 832, 832, 832, 832:
     3637 of 4155 links inside one leaf, 14 unloaded buffers removed
   egs_part ECO: 8 threshold swaps; setup -6.7 to -1003.1 ps, hold 8.7 to 12.3 ps with extracted parasitics
   egs_part resizing round: 19 cells new or resized, 2 threshold swaps after routing; slew, capacitance
     and fanout misses 8 to 0; setup 8.8 to 9.2 ps, hold 12.3 to 12.9 ps with extracted parasitics

The swap stage's -1003.1 ps is a stale figure of the timer inside that session, not a path (``part_hold_cells.rst``): the resizing round loads the written database afresh and reads +8.8 ps.

Its sign-off passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS egs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's folder, as in run clean-2.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - run clean-2
     - run clean-3
   * - setup at SS (ps)
     - +5.2
     - +9.2
   * - hold at FF (ps)
     - +6.2
     - +12.9
   * - port skew at SS (ps, limit 47.05)
     - 29.6
     - 32.8
   * - IR drop, worst rail (limit 1.0%)
     - 0.92%
     - 0.93%
   * - power at TT (mW)
     - 78.3
     - 77.9
   * - cell area, without taps (um2)
     - 4,394.7
     - 4,223.8
   * - utilisation (sign-off's figure)
     - 58.1%
     - 57.5%
   * - placed cells, with taps
     - 31,155
     - 28,361

The floorplan check reads the final partition at 57.5% utilisation, inside the 2-point tolerance of the 56% target:

.. code-block:: text

   PASS  core 142.992 x 206.820 um, aspect 1.45
   PASS  utilisation 57.5% (target 56%)
   PASS  SLVT 2.5% of 33078 cells (limit 35%)
   PASS  5 chains, the longest 832 flops (limit 1000), 4160 scan flops

The final database holds 1,106 HB4xp67 hold cells (112.9 um2), of which 371 drive a scan input, where run clean-2's held 3,910 BUFx2 (285.0 um2). Cells and taps cover 4,361.4 um2 against 4,532.3 um2.

Top: the router stopped
-----------------------

The top was built on the partition's views of this run. Global route ended with no overflow at +13.7 ps setup and +14.4 ps hold, detailed route left 0 violations, and the swap stage made 14 swaps:

.. code-block:: text

   egs_top ECO: 14 threshold swaps; setup 11.4 to 11.4 ps, hold -0.3 to 7.1 ps with extracted parasitics

The resizing round's repair_design found 62 slew violations within its 20% margin (``RSZ-0034``; the timer's own check at the limits listed none, ``resize_electrical_before.txt``), resized 3 cells and inserted 49 buffers in 61 nets. Its incremental detailed route then stopped with an internal error of the router in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1809.
   [INFO DRT-0199]   Number of violations = 122.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 40% with 58 violations.
   Error: eco_resize.tcl, 81 vector<bool>::_M_fill_insert

``make signoff`` went on with every other step, and ended with ``signoff: failed: check-floorplan-final ir-split own-checks signoff-top top`` (the top's sign-off, the own checks and the final floorplan check had no top database to read) after 2 hours 4 minutes. A second ``make final-top`` in the same folder stopped at the same point, with the same violation counts, after 20 minutes.

The resizing round now catches such an error, destroys every signal wire and routes the level again from its guides (commit 0807a66). The partition's round never takes that path.

Resumed run: the reroute leaves 58 violations
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was then run again in the same folder at commit 0807a66 (19:44), so the run is no longer one command from a clean checkout. The partition's resizing round ran again and wrote the same database (the stamps of its final stage and views did not change), and its sign-off passed again with the figures above. The top's round stopped at the same point, and the new path took over:

.. code-block:: text

   resize: the incremental detailed route stopped (vector<bool>::_M_fill_insert); 33569 signal wires
     destroyed, routed again from the guides
   [INFO DRT-0199]   Number of violations = 1646.     (first iterations of the full route)
   [INFO DRT-0199]   Number of violations = 1151.
   ...
   [INFO DRT-0195] Start 60th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 58.
   [ERROR FLW-0092] 58 router violations after the resizing round, see build/egs_top/reports/resize_drc.rpt

The router held 58 violations from about its fifth iteration to its sixtieth. The route stage of the same top had reached 0 in 7 iterations from its own guides before the round's changes (11,253, 1,563, 1,140, 37, 3, 3, 0), so the 58 come from the round's changes, not from the reroute; the incremental route's third iteration had also stood at 58 when it stopped. They are 45 M2 spacing misses, 8 shorts and 5 cut-spacing misses, 40 of them against a VDD or VSS shape, mostly on clock nets (the tree's delay nets of ``core_clk``, ``core_clk_regs``, the crossbar's lane clocks, the output and write-hold clocks), spread along the spine from y = 45 to 314 um. A diagnostic session (outside the repository) repeated the round's repair and legalisation on the swap stage's database and took the nearest cell of each violation: 45 sit on BUFx12f buffers and clock gates that the round did not touch (mostly the ``delaybuf_*`` and ``clkbuf_*`` buffers of the ``core_clk`` tree, and the clock gates of a crossbar lane, the write hold and the output register), 7 on buffers that the round inserted, and 6 within 1.1 um of three flops and two other buffers. The same cells had routed clean in the route stage, so most misses follow the round's route around existing clock cells, not its new cells.

A trial then repeated the round in a new session, outside the repository: the same repair and legalisation on the swap stage's database, the incremental global route, every signal wire destroyed, and the whole top routed from the guides, with no incremental route and so no router error before it. It reached 0 violations:

.. code-block:: text

   trial: 33569 signal wires destroyed
   [INFO DRT-0199]   Number of violations = 11374.
   [INFO DRT-0199]   Number of violations = 1588.
   ...
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   trial: violations 0

The reroute of commit 0807a66, in the session in which the router had stopped, read 11,432, 1,646, 1,151, 102, 60, 59, 59 and then 58 to the end. So the 58 misses come from the router's state after its error, not from the round's placement: the reroute must run in a new session. That change (the round writes its database with the wires destroyed, and a new session routes it and finishes the round) is not made yet; commit 0807a66's path stays in the flow, and with it the top's round fails with 58 violations instead of the router's error.

The top therefore has no final database in this run, and neither its sign-off, the own checks that read it (scan shift, scan-in loads, clock report, flat timing, channels and the fault tests that need the top), nor the top's floorplan check ran on it. The four-state check and the partition's fault tests passed. The run ended after 1 hour 10 minutes with:

.. code-block:: text

   SIGNOFF PASS egs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: failed: check-floorplan-final ir-split own-checks signoff-top top

The figures that ``--record`` wrote into the clone's ``runs/signoff.csv`` were not committed: the committed file keeps run clean-2's, on which release 1.0 rests.

What is left: the top's resizing round on the partition views of this run. Its 62 slew violations within the margin before the round, and the 58 routing misses after it, are the next things to read (``resize_electrical_before.txt`` and ``resize_drc.rpt`` of the top), before another clean ``make signoff``.
