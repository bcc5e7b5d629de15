Top clock tree, routing and GDS
===============================

Run top-3: global route stopped
-------------------------------

Run top-3 built ``egs_top`` from its floorplan on the signed-off partition's views. Placement left -4.6 ps at SS with ideal clocks, and after the clock tree and repair setup was +1.9 ps at SS and hold +13.2 ps. Global routing then ran its 50 rounds for 72 minutes and kept 29 overflowing edges, the estimate before repair read -2,431.8 ps of setup at SS, and after repair the detailed placement failed on four repeaters (``DPL-0036``, ``wire15614`` and others).

Reading the run afterwards:

- Every overflowing edge lay at one of the four inner corners, where the spine meets the channel between the partition pairs, beside the partitions' densest pins (``rd_row[0]`` to ``[13]``, ``core_clk``, ``core_rst_n``).
- The spine holds about 4,000 um2 of cells in about 34,000 um2, but at the partition's placement density of 0.60 its logic packed into two blocks that touch those corners.
- The -2,431.8 ps path was ``u_ingress.e2_wdata[203]`` to ``u_part3/req_wdata[203]``, whose net the router had detoured around the congestion (133 fF, 1,722 ps on one BUFx5).
- The repeaters that could not be placed were ``repair_design``'s on such detoured nets, over a partition and beyond the legaliser's default reach.

Run top-4: routed, GDS
----------------------

Changes, all in the top's settings or behind them, so the partition's stages and databases stay as they were:

- The top's global placement density is 0.30 (``TOP_PLACE_DENSITY``).
- The top's repair at global route limits fanout to 40 and then repairs slew a second time (``TOP_MAX_FANOUT``): a trial had read 378 ps of slew on 94- and 78-load nets once extracted, and the fanout repair alone, with its BUFx2 trees, left 3,444 slew misses up to 423 ps (``scan_en`` among them), which the second pass cleared.
- The legaliser after that repair reaches 160 x 40 um at the top (``TOP_MAX_DISPLACEMENT``).
- The ECO's path walk stops at the first clock pin or input port, so that a path launched by a partition copy no longer walks into the clock tree (a trial had swapped a clock buffer that way).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - other
   * - placement (ideal clocks)
     - -21.5
     - +1.5
     - logic spread over the spine
   * - clock tree, repaired
     - -16.3
     - +13.8
     - register arrivals 520 to 571 ps at SS (mean 543.5); port registers at most 23.4 ps off the mean
   * - global route, repaired
     - -7.8 (``scan_out[14]``)
     - +14.4
     - first route 3 minutes with no overflow (was 72 minutes and 29); no slew miss in the estimate; stage 26 minutes on 8 threads
   * - detailed route, extracted
     - +3.2
     - +0.4
     - 0 router violations after 7 rounds, 41 minutes on 8 threads
   * - ECO (threshold swaps)
     - +3.2
     - +6.1
     - three cells swapped (two BUFx3 and one input buffer, LVT to RVT)
   * - final
     - +3.2
     - +6.1
     - 17 pins over the 320 ps slew limit at SS, worst ``input210/Y`` at 406.6 ps; 22,757 cells without taps, SLVT 1.0% of cells

The routed picture is ``egs_top_route.png`` (the partitions' own layout merged in). The clock report of the own checks on the final top reads the port registers within the 47 ps bound at every corner and mode (see ``signoff_top_1.rst``).

The slew misses appeared only after extraction: the global-route estimate after repair had none. They are listed in ``signoff/pending``; the ECO stage swaps thresholds only and cannot resize a driver without routing again.
