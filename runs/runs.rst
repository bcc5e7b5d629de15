Runs
====

Each row is one run of the flow that decided something. Setup and hold are at the slow corner (SS, 0.63 V, 100 C for setup), with ideal clocks up to placement and the built tree after it, 5% derates, 10% on the SRAMs' typical-only views and the 30 ps and 8 ps uncertainties, as the flow's own placed reports give them. Figures through the SRAMs are estimates. Area is the design area that OpenROAD reports (cells, taps and macros). The DRC column gives the router's own count, and says where the sign-off run's deck has passed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - part-1, two sets
     - ``egs_part``
     - placement
     - -71.6
     - -41,547.5
     - -1.2
     - not run
     - not run
     - 16,224
     - 23,504
   * - part-2, select copies
     - ``egs_part``
     - placement
     - -0.6
     - -1.1
     - -4.2
     - not run
     - not run
     - 16,200
     - 22,885
   * - part-3, three sets
     - ``egs_part``
     - placement
     - -19.0
     - -408.8
     - -4.2
     - not run
     - not run
     - 16,806
     - 26,844
   * - part-4, tag select copy
     - ``egs_part``
     - placement
     - -18.2
     - -202.8
     - -5.4
     - not run
     - not run
     - 16,744
     - 26,135
   * - part-5, tree and global route
     - ``egs_part``
     - global route
     - -71.9 (SS), met (FF)
     - -7,630.0
     - +5.8 (SS), met (FF)
     - 0 on every layer
     - not run
     - not recorded
     - not recorded
   * - part-6, detailed route
     - ``egs_part``
     - detailed route, extracted
     - -32.7 (SS)
     - -1,638.9
     - -1.4 (FF)
     - 0 on every layer
     - 0 router violations
     - not recorded
     - not recorded
   * - top-1, two sets
     - ``egs_top``
     - placement
     - -197.7 (scan_en free), 0 met (scan_en at 0)
     - -245,609.7
     - 2.3
     - not run
     - not run
     - 120,804
     - 23,137
   * - top-2, three sets
     - ``egs_top``
     - placement
     - met, worst slack +51.6
     - 0
     - 0.8
     - not run
     - not run
     - 123,442
     - 23,257
   * - part-7, late grant and E7 count
     - ``egs_part``
     - ECO, GDS, sign-off
     - +9.8
     - 0.0
     - +4.1 (FF)
     - 0
     - 0 (router), sign-off DRC passed
     - 17,151
     - 26,170
   * - top-3, on part-7's views
     - ``egs_top``
     - global route, stopped in detailed placement (DPL-0036)
     - +1.9 (after the tree)
     - 0.0
     - +13.2
     - 29 before repair
     - not run
     - 123,416 (placed)
     - 17,365 (placed)
   * - top-4, spread placement, fanout limit
     - ``egs_top``
     - ECO, GDS, sign-off (FAIL: IR drop, slew)
     - +3.2
     - 0.0
     - +6.1 (FF)
     - 0
     - 0 (router), sign-off DRC passed
     - 124,004
     - 22,757
   * - part-8, queue change, resizing round
     - ``egs_part``
     - final, sign-off (FAIL: output setup -0.2 ps, port skew 55.6 ps)
     - +0.7
     - 0.0
     - +7.0 (FF)
     - 0
     - 0 (router), sign-off DRC passed
     - 17,184
     - 26,572
   * - top-5, new grid, fitted layer capacitance, early views
     - ``egs_top``
     - threshold swaps, resizing round running when recorded
     - -885.7 (extracted, after the swaps)
     - -3,558.9
     - -4.5 (FF)
     - 0 in the first route, 13 after repair, 0 after a full reroute
     - 0 (router)
     - not recorded
     - not recorded
   * - part-9, rebuilt for sign-off
     - ``egs_part``
     - sign-off (port skew 55.6 ps)
     - +2.0
     - 0.0
     - +7.0 (FF)
     - 0
     - 0 (router), sampled deck passed
     - 17,184 (with taps)
     - 26,572
   * - part-10, port-register fix (scratch folder)
     - ``egs_part``
     - sign-off (28 passed, record not applicable to the scratch name)
     - +5.2
     - 0.0
     - +1.0 (FF)
     - 0
     - 0 (router), sampled deck passed
     - 17,173 (with taps)
     - 26,438
   * - top-6, keep-outs beside the spine (trial on part-8's views)
     - ``egs_top``
     - global route
     - -27.1
     - -35.1
     - 4.5 (FF)
     - 0 in the first route, 6 after repair, 0 after a full reroute
     - not run
     - 123,868 (with taps)
     - 23,890
   * - top-7, on part-9's views, keep-outs and north scan ports
     - ``egs_top``
     - sign-off (all own checks pass; levels and record fail)
     - +32.1
     - 0.0
     - +6.2 (FF)
     - 0 in the first route, 0 after a full reroute
     - 0 (router), sampled deck passed
     - 123,826 (with taps)
     - 23,656
   * - clean-1, make signoff from a clean checkout (stopped)
     - ``egs_part``
     - sign-off FAIL (routing, DRC, LVS after the resize swaps wrote an extracted database)
     - +5.2
     - 0.0
     - +6.2 (FF)
     - 0
     - 1,070 M4 and 525 M5 minimum-area misses in sign-off
     - not recorded
     - 26,438
   * - clean-2, make signoff from a clean checkout
     - ``egs_part``
     - SIGNOFF PASS (28 checks)
     - +5.2
     - 0.0
     - +6.2 (FF)
     - 0
     - 0 (router), sampled deck passed
     - 17,173 (with taps)
     - 26,438
   * - clean-2, make signoff from a clean checkout
     - ``egs_top``
     - SIGNOFF PASS (29 checks); own checks pass, the final floorplan check misses the partition's utilisation
     - +15.4
     - 0.0
     - +8.3 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 123,870 (with taps)
     - 24,022
   * - hold-a, HB delay cells for hold repair (trial from clean-2's placed partition)
     - ``egs_part``
     - detailed route, 0 violations (stopped there); figures at global route
     - +22.6
     - 0.0
     - +15.0
     - 0
     - 0 (router)
     - 17,126 (with taps)
     - 24,864
   * - hold-b, chains restitched by leaf and HB cells (trial from clean-2's placed partition)
     - ``egs_part``
     - ECO (stopped in the resizing round, which run clean-3 repeats); figures at global route
     - +27.7
     - 0.0
     - +15.1
     - 0
     - 0 (router)
     - 17,000 (with taps)
     - 23,625

   * - clean-3, make signoff from a clean checkout (partition restitched, HB hold cells)
     - ``egs_part``
     - SIGNOFF PASS (27 checks); final utilisation 57.5%
     - +9.2
     - 0.0
     - +12.9 (FF)
     - 0
     - 0 (router), sampled deck passed
     - 17,002 (with taps)
     - 23,644
   * - clean-3, make signoff from a clean checkout, then resumed at commit 0807a66
     - ``egs_top``
     - stopped in the resizing round: router internal error in the incremental route, then 58 violations after a full reroute
     - +11.4 (swap stage)
     - 0.0
     - +7.1 (FF, swap stage)
     - 0 in global route
     - 0 after the route stage; 58 after the resizing round's reroute
     - not written
     - not written

   * - resize-fresh, the top's resizing round with the reroute in a new session (trial on run clean-3's swap-stage database)
     - ``egs_top``
     - detailed route of the whole top after the round, 0 violations (stopped there)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not written
     - not written

   * - reroute-part, the resizing round's second session on run clean-3's partition (scratch, marker written by hand)
     - ``egs_part``
     - resizing round with a full reroute in a new session, and its swaps
     - +5.3
     - not written
     - +12.1
     - 0
     - 0 (router)
     - not written
     - not written

   * - clean-4, make signoff from a clean checkout (resizing round's reroute in its own session)
     - ``egs_part``
     - SIGNOFF PASS (27 checks); final utilisation 57.5%, floorplan check passed
     - +9.2
     - 0.0
     - +12.9 (FF)
     - 0
     - 0 (router), sampled deck passed
     - 17,002 (with taps)
     - 23,644
   * - clean-4, make signoff from a clean checkout (resizing round's reroute in its own session)
     - ``egs_top``
     - SIGNOFF PASS (28 checks); flat timing failed: whole slice setup -15.8 ps at SS, 233 slew violators across the partition edge
     - +14.8
     - 0.0
     - +6.5 (FF)
     - 0 in global route
     - 0 (router, after the reroute in a new session), sampled deck passed
     - 123,850 (with taps)
     - 23,856
   * - view-slew, the top's resizing round on run clean-4's swap-stage database with the views' inputs limited to 320 ps (stopped in its route)
     - ``egs_top``
     - repair only: 272 slew violations at partition pins, 410 buffers inserted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not written
     - not written

   * - clean-4b, run clean-4's folder at commit 81df610 (views with the input slew limit; top rebuilt from its floorplan)
     - ``egs_top``
     - SIGNOFF PASS (28 checks); flat timing met setup and hold, 6 slew violators at SS on partition output nets
     - +24.9
     - 0.0
     - +8.4 (FF)
     - 0 in global route
     - 0 (router, incremental route completed), sampled deck passed
     - 123,884 (with taps)
     - 24,149
   * - port-buffers, trial on run clean-4's floorplan (output buffers at their ports, repair at 25 fF)
     - ``egs_part``
     - global route
     - +1.9
     - 0.0
     - +15.1
     - 0
     - not run
     - 17,145
     - 23,493
   * - clean-5, clean clone of e37d4ec
     - ``egs_part``
     - SIGNOFF FAIL: setup -7.8 ps at SS (``lane_valid``), clock pin slew 61.2 ps at TT (``u_lane.last_e8``)
     - -8.1
     - -8.1
     - +13.0
     - 0 in global route
     - 0 (router), sampled deck passed
     - 17,147
     - 23,518
   * - clean-5
     - ``egs_top``
     - global route, then stopped
     - +25.9
     - 0.0
     - +13.6
     - 0
     - not run
     - not read
     - not read
   * - port-buffers-2, trial on run clean-5's floorplan (input buffers at their ports too, long clock wire split)
     - ``egs_part``
     - global route
     - -1.0 (25 fF repair load)
     - -1.0
     - +14.2
     - 0
     - not run
     - not read
     - not read
   * - clean-6, clean clone of ece5113
     - ``egs_part``
     - SIGNOFF PASS (27 checks)
     - +5.8
     - 0.0
     - +13.3 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 17,149
     - 23,540
   * - clean-6
     - ``egs_top``
     - SIGNOFF PASS (28 checks); every own check passed; flat timing met in both modes with 0 slew violators
     - +22.1
     - 0.0
     - +7.1 (FF)
     - 0 in global route
     - 0 (router, incremental route completed), sampled deck passed
     - 123,773 (with taps)
     - 23,477
   * - clean-7, clean clone of f78dbe3
     - ``egs_part``
     - SIGNOFF FAIL on ``ir`` (VDD 1.0249%, limit 1.0%); stopped in the top's global route
     - +9.4
     - 0.0
     - +13.6 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - not read
     - not read
   * - clean-8, clean clone of c090f8d
     - ``egs_part``
     - SIGNOFF PASS (28 checks)
     - +5.6
     - 0.0
     - +12.8 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 17,147
     - 23,493
   * - clean-8
     - ``egs_top``
     - SIGNOFF PASS (29 checks); flat timing met in both modes with 0 slew violators; every own check passed after the fault test's quoting fix (c5155af)
     - +14.1
     - 0.0
     - +5.8 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 123,898 (with taps)
     - 23,944
   * - part-11, the placer keeps none of its repair (scratch folder)
     - ``egs_part``
     - placement
     - -47.0
     - -14,284.2
     - -0.1 (ideal clocks)
     - not run
     - not run
     - 16,749
     - not read
   * - part-12, the shown set keeps 410 ps (scratch folder)
     - ``egs_part``
     - clock tree
     - -9.5 (placement +4.3)
     - -9.5
     - -12.0
     - not run
     - not run
     - 17,004
     - not read
   * - part-13, part-12 without the tree's dummy loads (scratch folder)
     - ``egs_part``
     - clock tree
     - -12.2
     - -12.2
     - -11.6
     - not run
     - not run
     - 16,949
     - not read
   * - part-14, part-13 with the extra row pair (scratch folder)
     - ``egs_part``
     - global route, stopped in detailed route
     - -41.7 (``lane_valid`` at the lane input gate)
     - -57.5
     - +15.1 (FF)
     - 0
     - not run
     - 16,978
     - not read
   * - part-15, part-14 with the ``lane_valid`` budget (scratch folder)
     - ``egs_part``
     - global route, stopped in detailed route
     - -10.4
     - -34.2
     - +15.0 (FF)
     - 0
     - not run
     - 16,974
     - not read
   * - part-16, spares on the flow of run clean-8 (scratch folder)
     - ``egs_part``
     - final
     - +5.2
     - 0.0
     - +12.4 (FF)
     - 0
     - not read
     - 17,166 (58.05%, over the floorplan check's limit)
     - not read
   * - top-8, on budget views of run clean-8's partition (scratch folder)
     - ``egs_top``
     - ECO resizing round (budget views)
     - +5.6
     - 0.0
     - -2.7 (FF, ``idx_data[80]``)
     - 0 in global route
     - not read
     - not read
     - not read
   * - clean-9, clean clone of 95f08ad (trial: two sign-off files pulled in mid-run)
     - ``egs_part``
     - SIGNOFF PASS (28 checks)
     - +5.3
     - 0.0
     - +12.2 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 17,000 (57.33%, with 224 spares)
     - not read
   * - clean-9
     - ``egs_top``
     - resizing round, stopped with the session
     - -1.1 (budget views, after the ECO)
     - not read
     - +2.9 (FF)
     - 0 in global route
     - not read
     - not read
     - not read
   * - clean-10, clean clone of a6deca3
     - ``egs_part``
     - SIGNOFF PASS (28 checks); ``--release`` passed (29)
     - +5.3
     - 0.0
     - +12.2 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 17,000 (57.33%, with 224 spares)
     - not read
   * - clean-10
     - ``egs_top``
     - SIGNOFF FAIL (electrical: one slew miss); flat slew, budget check, clock report and floorplan check failed
     - +9.6
     - 0.0
     - +8.5 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 124,514 (with taps)
     - not read
   * - top-9, the head's views and resizing round on run clean-10's partition (scratch folder)
     - ``egs_top``
     - final; sign-off's timing, electrical, clock, IR and power checks passed (no DRC or LVS run); budget check failed on one partition side
     - +9.3 (flow's timer)
     - not read
     - +7.3 (flow's timer)
     - 0 in global route
     - 0 (router), sampled deck not run
     - 124,533 (with taps)
     - not read
   * - clean-11, clean make signoff of 8112fbe, partition
     - ``egs_part``
     - SIGNOFF PASS (28), ``--release`` PASS (29)
     - +5.3
     - 0.0
     - +12.2 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 17,000 (57.33%, with 224 spares)
     - not read
   * - clean-11, top
     - ``egs_top``
     - SIGNOFF FAIL (clocks: one port register 54.7 ps after the mean at SS); clock report and budget check failed, flat timing passed
     - +6.1
     - 0.0
     - +9.5 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - 124,530 (with taps)
     - not read
   * - part-17, input setup timed at 150 ps of slew (scratch folder)
     - ``egs_part``
     - ECO (resizing round not run)
     - -54.8 (one slew-limited output; every input group positive)
     - not read
     - +12.3 (FF)
     - 0 in global route
     - 0 (router)
     - 17,005 after global route
     - not read
   * - clean-13, fresh checkout of 427f2fe, partition
     - ``egs_part``
     - SIGNOFF FAIL (electrical: ``place5376/A`` 348.6 ps at SS; record: cell area 4,227.8 against release 1.2's 4,368.8 um2)
     - +5.2
     - 0.0
     - +6.1 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - not read
     - not read
   * - clean-13, top (scratch folder)
     - ``egs_top``
     - tree stage (port registers up to 64.5 ps from the mean; 57 clock pins over 100 ps at SS)
     - +8.7
     - not read
     - +7.8 (FF)
     - not run
     - not run
     - not read
     - not read
   * - part-18, clean-13's partition from its resizing round, drivers of slew misses sized first
     - ``egs_part``
     - SIGNOFF PASS (28), record renewed
     - +6.4
     - 0.0
     - +6.1 (FF)
     - 0 in global route
     - 0 (router), sampled deck passed
     - not read
     - not read
   * - top-10, the head's tree stage on clean-13's top placement (scratch folder)
     - ``egs_top``
     - tree stage (port registers up to 37.5 ps from the mean; worst clock pin 79.1 ps at SS)
     - +8.7
     - not read
     - +8.3 (FF)
     - not run
     - not run
     - not read
     - not read
   * - top-11, the head's top on part-18's views
     - ``egs_top``
     - global route (port registers up to 28.9 ps from the mean; worst clock pin 79.7 ps at SS, placement estimate)
     - +6.9
     - not read
     - +12.2 (FF)
     - 0
     - not run
     - not read
     - not read

Cells exclude taps. The top's cells are the spine's alone, with the four partitions as macros timed by their views: the placed partition's up to top-2, the routed partition's from top-3.

Records:

- the accumulator sets from the first synthesis (``acc_sets.rst``)
- the partition's placement runs (``part_place.rst``)
- the partition's clock tree and routing (``part_route.rst``)
- the first full sign-off run of the partition (``signoff_part_1.rst``)
- the partition's closure and its passing sign-off run (``signoff_part_2.rst``)
- the top's clock tree, routing and GDS (``top_route.rst``)
- the first full sign-off run of the top, flat timing and own checks (``signoff_top_1.rst``)
- the top's placement runs (``top_place.rst``)
- the mutant runs of both levels (``mutants.rst``)
- the four-state check on the RTL after the queue change (``four_state_rtl.rst``)
- estimated against extracted wires on the top, and the slew fixes (``slew_rc.rst``)
- flat timing against the top's timing with views (``flat_compare.rst``)
- stage stamps by level (``build_stamps.rst``)
- the partition rebuilt after the queue change, and its sign-off (``part_8.rst``)
- the top with the new grid and fitted capacitance (``top_5.rst``)
- the partition rebuilt for sign-off (``part_9.rst``)
- the partition with the port-register fix, in a scratch folder (``part_10.rst``)
- the keep-outs beside the spine, a global-route trial (``top_6.rst``)
- the top on run part-9, its sign-off and flat timing (``top_7.rst``)
- flat timing of run top-4 with joined parasitics, both modes (``flat_top4.rst``)
- the first clean make signoff, stopped on the partition's sign-off (``clean_1.rst``)
- the clean make signoff with both levels signed off, own checks and flat timing (``clean_2.rst``)
- the release runs of both levels on run clean-2's build (``release_1_0.rst``)
- where the partition's area went after placement, and the hold-cell trials (``part_hold_cells.rst``)
- the clean make signoff with the partition's hold cells reduced, and the top's resizing round that stopped (``clean_3.rst``)
- the resizing round's second session, tried on the partition (``resize_reroute.rst``)
- the clean make signoff with the top's reroute in its own session, and the flat slew across the partition edge (``clean_4.rst``)
- the partition's port buffers moved to its ports, and the run that found the input side and a long clock wire (``clean_5.rst``)
- the clean make signoff in which every step passed (``clean_6.rst``)
- the release runs of both levels on run clean-6's build (``release_1_1.rst``)
- the clean make signoff with the moved budgets, whose partition missed its IR limit (``clean_7.rst``)
- the clean make signoff of release 1.2 (``clean_8.rst``)
- the release runs of both levels on run clean-8's build, and its hand-off (``release_1_2.rst``)
- the partition's area trials for the spares (``area_trials.rst``)
- the top on budget views of the partition (``top_8.rst``)
- the first make signoff with spares, a trial (``clean_9.rst``)
- the clean make signoff meant for release 1.3, with its failures and their causes (``clean_10.rst``)
- the top with the head's views and resizing round on run clean-10's partition (``top_9.rst``)
- the second clean make signoff meant for release 1.3, whose top failed the clock report (``clean_11.rst``)
- the partition with its input setup timed at the views' slew limit, up to the ECO (``part_17.rst``)
- the sign-off misses of commit 427f2fe, their causes and fixes, and the partition's resizing round again (``clean_13.rst``)
