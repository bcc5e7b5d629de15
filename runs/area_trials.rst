Area trials on the partition for release 1.3
============================================

Run clean-8's partition ended at 57.98% utilization (17,147 of 29,574 um2), 5.7 um2 inside the floorplan check's limit, and about 200 spare cells need 25 to 35 um2 more. The area table of run clean-8 (the plan, Area by stage and origin) names the causes: the timing-driven placer's repair (314.5 um2), the output port buffers that the same repair sized up (150.2 um2, nearly all on ``pool_data``), the clock tree's dummy loads (53.9 um2) and the hold cells (112.0 um2, only 11.2 um2 of them before SRAM inputs). Each idea below was judged at the earliest stage that shows it, against run clean-8 at the same stage. All runs used 4 threads in scratch folders.

.. list-table:: Partition area and timing by trial (SS setup, clocks ideal at placement, built tree after it)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - trial
     - placement area (um2)
     - placement WNS (ps)
     - clock tree area (um2)
     - decision
   * - clean-8 (reference)
     - 16,839
     - -9.8
     - 17,123
     -
   * - part-11: the placer keeps none of its repair (``-keep_resize_below_overflow 0``)
     - 16,749
     - -47.0, SLVT 6.1% of cells
     - not run
     - dropped
   * - part-12: the shown set's data keeps 410 ps of the partition's share
     - 16,724
     - +4.3 (met)
     - 17,004
     - taken
   * - part-13: part-12 without the tree's dummy loads
     - 16,724
     - +4.3 (met)
     - 16,949
     - taken

Part-11 left the placer's repair virtual, so that repair at the placed positions would add only what those need. Placement's own repair then inserted 1,300 buffers in 350 nets, the area fell by only 90 um2, and setup ended at -47 ps on ``pool_data``: with its output buffer a BUFx2 at the 25 fF repair load, the path from ``shown_select`` took 397 ps against 350 ps, and repair answered with SLVT swaps instead of sizing.

In part-12 the shown set's data, tag and error bits keep 410 ps of the period instead of 350 ps, because the routed top of run clean-8 kept at least 201 ps of the spine's 561 ps on these bits in every copy. The placer's repair no longer drove 312 ``pool_data`` ports with a BUFx24 (4 left, the rest BUFx5 and BUFx6f), placement met setup, and the tree stage ended 119 um2 below run clean-8.

Part-13 built the tree without dummy loads (``PART_CLOCK_DUMMY_LOADS``). The port registers stayed within 33.7 ps of the mean at SS after the tree, against 32.0 ps in part-12 and a limit of 47.05 ps, and the stage ended 55 um2 lower still.

The frozen outline (143.856 x 208.440 um) holds one row pair more than the outline of run clean-8, whose core is 142.992 x 206.820 um. ``PART_EXTRA_ROW_PAIRS`` adds it at the same width, so the core grows by 77.2 um2 to 29,650.8 um2, and the top's channel between the pairs becomes 9.96 um (limit 10 um) in a die of the frozen 368.928 x 428.220 um. A first try rounded the width down for the taller core and lost 12 um2 of core, so the width is now taken before the extra pair is added. With that fixed, part-14 (part-13 and the extra row pair) reached 16,978 um2 at global route, 57.26% of the larger core, and showed ``lane_valid`` 41.7 ps short at the enable of the lane input gate. That port also enables a clock gate whose clock arrives about 160 ps before the mean, so its budget moved (the plan, Partition port budgets), and part-14 was stopped in detailed routing.

Part-15 (part-14 with the ``lane_valid`` budget) reached 16,974 um2 at global route with setup at -10.4 ps on the E10 accumulate, and was stopped in detailed routing to leave the memory to run clean-9. Run part-16 built the spares on the flow of run clean-8 without these changes: 58.05% in the final database, so the spares alone fail the floorplan check (the plan, Spare cells).

.. list-table:: Partition area with the spares
   :header-rows: 1

   * - run
     - core (um2)
     - placement (um2)
     - global route (um2)
     - final (um2)
   * - clean-8, no spares
     - 29,573.6
     - 16,839 (56.94%)
     - 17,145
     - 17,147 (57.98%)
   * - part-16, spares on clean-8's flow
     - 29,573.6
     - 16,868
     - 17,164 (58.04%)
     - 17,166 (58.05%)
   * - clean-9, spares, shown set at 410 ps, no dummy loads, extra row pair
     - 29,650.8
     - 16,750 (56.49%)
     - 16,997 (57.32%)
     - not yet read

Not run: the SRAM clock trial. Hold cells before SRAM inputs are 110 of the 1,097 in run clean-8 (11.2 um2), so moving the SRAM clocks earlier could recover at most that much, against setup from E3 to the macro inputs at SS.
