Run clean-4: make signoff with the resizing round's reroute in its own session
==============================================================================

Run clean-4 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 29c8326 with an empty ``build/``, at the defaults of 8 threads and 6 sign-off jobs. It started at 22:05 and ended at 01:09 the next day (3 hours 4 minutes) with ``signoff: failed: ir-split own-checks``. Its one new step is the split of the resizing round (``resize_reroute.rst``). Everything else is the flow of run clean-3 (commit 1717ad4).

Partition
---------

The partition's stages gave run clean-3's figures, and its incremental route completed, so ``flow/resize_reroute.tcl`` did nothing:

.. code-block:: text

   Restitched 4160 flops on core_clk by clock leaf (519 leaves) into chains of 832, 832, 832, 832, 832:
     3637 of 4155 links inside one leaf, 14 unloaded buffers removed
   egs_part ECO: 8 threshold swaps; setup -6.7 to -1003.1 ps, hold 8.7 to 12.3 ps with extracted parasitics
   egs_part resizing round: 19 cells new or resized, 2 threshold swaps after routing; slew, capacitance
     and fanout misses 8 to 0; setup 8.8 to 9.2 ps, hold 12.3 to 12.9 ps with extracted parasitics

(The -1003.1 ps is the stale figure of the swap stage's timer that ``part_hold_cells.rst`` explains; the next session reads +8.8 ps.)

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.00919 ns (at least 0), u_lane.operand_select[2]$_DFF_P_/QN to u_lane.g_set[0].sum[668]$_DFF_P_/D
           hold/func/FF: 0.012932 ns (at least 0), u_csr.u_discarded.count[7]$_SDFFE_PN0P_/QN to u_lane.g_set[0].sum[644]$_DFF_P_/SI
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/core_clk: 0.032758 ns (at most 0.04705); 0 of 3332 port registers over
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.84886 % (at most 1), drop/VSS: 0.92514 %
   PASS  electrical   13 of 13 items passed
   PASS  routing, drc, lvs, equiv, gatesim, bench, coverage, mutants (2 survivors, 93.3%)
   SIGNOFF PASS egs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, since the specification's lock is not beside it; ``signoff run --only lock`` in the project's folder compares the copied limits.

Top
---

Global route ended with no overflow (28.34% of the resources) at +13.7 ps setup and +14.4 ps hold; detailed route left 0 violations; the swap stage made 14 swaps (hold -0.3 to +7.1 ps at FF). The resizing round's repair_design found 62 slew violations within its 20% margin (the timer's check at the limits listed none), resized 3 cells and inserted 49 buffers. Its incremental detailed route stopped with the router's internal error, as in run clean-3, and the new path took over:

.. code-block:: text

   resize: the incremental detailed route stopped (vector<bool>::_M_fill_insert); flow/resize_reroute.tcl
     routes the level again in a new session                                     (resize, 1301 s)
   resize: routing again after the router's error: vector<bool>::_M_fill_insert
   resize: 33569 signal wires destroyed, the level is routed again from its guides
   [INFO DRT-0199]   Number of violations = 11374, 1588, 1093, 44, 6, 5, 5, 0      (resize_reroute, 1961 s)
   egs_top resizing round: 52 cells new or resized, 0 threshold swaps after routing; slew, capacitance
     and fanout misses 0 to 0; setup 11.4 to 14.8 ps, hold 7.1 to 6.6 ps with extracted parasitics

The reroute's violation counts are those of trial resize-fresh (``clean_3.rst``) iteration by iteration, so the router repeats exactly at a pinned thread count. Its sign-off passed every check:

.. code-block:: text

   PASS  slack        30 of 30 items passed
           setup/func/SS: 0.014812 ns (at least 0), u_core_reset.spine_rst_n$_DFF_P_/QN to u_crossbar.g_lane[0].row_q[70]$_SDFF_PN0_/D
           hold/func/FF: 0.006529 ns (at least 0), idx_data[88] to u_ingress.e0_index[88]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst place6502/Y 0.2814 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.038195 ns (at most 0.04705); 0 of 1195 port registers over
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.2047 % (at most 2), drop/VSS: 1.2601 %
   PASS  routing, drc, lvs, equiv, gatesim, bench, coverage, mutants (90.0%), levels, goals
   SIGNOFF PASS egs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run clean-2
     - run clean-4
   * - partition setup at SS / hold at FF (ps)
     - +5.2 / +6.2
     - +9.2 / +12.9
   * - partition port skew at SS (ps, limit 47.05)
     - 29.6
     - 32.8
   * - partition IR drop, worst rail (limit 1.0%)
     - 0.92%
     - 0.93%
   * - partition cells, routed without taps
     - 26,438
     - 23,644
   * - partition final utilisation (target 56%, 2-point tolerance)
     - 58.1%
     - 57.5%
   * - top setup at SS / hold at FF (ps)
     - +15.4 / +8.3
     - +14.8 / +6.5
   * - top port skew at SS (ps)
     - 16.2
     - 38.2
   * - top IR drop, VDD and VSS (limit 2.0%)
     - 1.21%, 1.27%
     - 1.20%, 1.26%
   * - slice power at TT (mW)
     - 329.2
     - 327.5
   * - spine cells, routed without taps
     - 24,022
     - 23,856
   * - verdicts
     - PASS, PASS
     - PASS, PASS

Own checks
----------

Every own check passed but two:

- scan shift through all 27 chains (5 of 832 per partition; 5 of 773, 1 of 774 and 1 of 81 in the spine) with every SRAM chip enable at 0 during the shift; scan-in loads; four-state on the RTL and the synthesised netlists of both levels; the clock report (partition port registers within 32.8 ps, top within 38.2 ps of the mean at SS, bound 47.0); channels (9.888 um on both sides), R11 (304 E2 registers south of the crossbar band) and m16 (nearest top M6 strap 1.807 um from a partition M6 pin); every fault test of these.
- The final floorplan check held every target for the first time in a clean run: utilisation 57.5% (target 56%), SLVT 2.5% of 33,078 cells, 1,673 pins on track in R0, MY, MX and R180, 5 chains of at most 832 flops.
- ``ir-split`` split the worst paths (VDD 8.43 mV: M8 4.19, M7 3.45, V6 0.49 mV; VSS 8.77 mV: M8 7.21, V6 0.95 mV), but its fault test failed: the damaged current file, cut at 20,000,000 bytes, ended inside the last number of a row, which still read as a whole row. The cut now keeps only five fields of its last row (commit after 29c8326), and the fault test on this run's files fails as it must.
- Flat timing failed in func mode: every one of the 16 stream and bank pairs and the far pair met setup and hold at SS and FF in both modes, but the whole slice missed setup at SS by 15.8 ps on two endpoints that no pair contains.

Flat timing, func mode, slack in ps (shift mode: the same hold figures, setup at least +9,076.3 ps at SS; whole slice +505.8 ps setup at SS, +13.3 and +6.4 ps hold):

.. code-block:: text

   stream bank  setup ss (ps)        setup ff (ps)        hold ss (ps)         hold ff (ps)
   0      0-3   17.3 sideband        419.0 sideband       37.8 sideband        14.5 sideband
   1      0-3   19.2 E5-E6           430.7 E4-E5          27.9 sideband        9.5 sideband
   2      0-3   19.2 E5-E6           427.7 sideband       35.9 sideband        14.5 sideband
   3      0-3   19.2 E5-E6           401.8 sideband       29.6 sideband        9.6 sideband
   far pair     17.3                 401.8                27.9                 9.5
   whole slice setup ss: -15.8 ps    setup ff: 212.1 ps   hold ss: 13.3 ps     hold ff: 6.4 ps
   u_part3/u_bank.wdata_e3[78]$_DFF_P_/D  -15.77 (VIOLATED)
   u_part3/u_bank.wdata_e3[82]$_DFF_P_/D   -8.74 (VIOLATED)
   u_part3/u_bank.wdata_e3[83]$_DFF_P_/D    1.58 (MET)

(Each stream's row is the same for its four banks; the script prints them one by one.)

Cause of the flat miss
----------------------

The path, read with the flat timing set-up (``report_checks -format full_clock_expanded`` to the failing pin):

.. code-block:: text

   u_ingress.e2_wdata[78]$_DFF_P_/QN (spine)                      601.1
   _21101_/Y (INVx4)                                               635.8
   place6469/Y (BUFx3, at 147.6, 140.9 um)       slew 154.1, 58.8 fF   691.7
   u_part3/hold9839/A (HB4xp67)       wire 232.6   slew 703.7          924.2
   u_part3/hold9839/Y (HB4xp67)                   373.0 ps           1297.3
   u_part3/input552/Y (BUFx2)                                     1348.0
   data arrival 1348.6, required 1332.9, slack -15.8 ps; hold at FF on the same pin +410.6 ps

``place6469``, a spine repair buffer beside the E2 registers, drives ``req_wdata[78]`` of both north copies (pins at y 296.8 um, 156 um north and up to 77 um east of it). At the far end the slew is 704 ps, and the partition's first cell on that port is an HB4 hold cell, whose delay rises from about 140 ps at the slew the partition assumed (its SDC drives every input with a BUFx2 and no wire) to 373 ps. The partition's hold repair put an HB cell directly on 574 of its 593 input ports in this flow (the hold repair of run clean-2 had only buffers), which made the path sensitive to the input slew.

Neither level sees that slew. The partition's timing view gives each input a capacitance and scalar setup and hold constraints, with no slew dependence and no ``max_transition``, so the top's timer and repair_design check the slew only at the driver (154 ps), and the partition's own checks see the BUFx2 it assumed. The flat netlist with both levels' extraction does see it. ``report_check_types -max_slew -max_capacitance -violators`` in the flat timing set-up at SS:

.. code-block:: text

   run clean-4: 233 slew violators, 230 of them partition input cells (u_part2 125, u_part3 105), worst
     u_part3/hold9839/A 737.4 ps against 320; three top cells on partition outputs, worst _17380_/B2 384.8 ps
   run clean-2 (release 1.0): 389 slew violators, 387 of them inside the partitions

So the release build and this run both break the slew limit on the nets that cross the partition boundary, although the sign-off of each level reads 0 slew misses. The requirement (no slew, capacitance or fanout miss at any corner or mode on either level) is not met on those nets, and flat timing did not check slew until now.

Fix
---

Commit 81df610 gives every data input of the partition's timing views the kit's slew limit (``max_transition : 320`` in ps, the ``default_max_transition`` of the ASAP7 libraries and the SDCs' limit), written into each view by ``scripts/view_limits.py`` in the views stage. The clock input keeps no limit, since the clock tree's slew has its own. The top's timer, its repair_design in the global-route and resizing stages, and the top's sign-off then see the slew at each partition pin.

Flat timing now also runs ``report_check_types -max_slew -max_capacitance`` at SS and FF and fails on any violator. On this run's netlists it fails as it must:

.. code-block:: text

   slew and capacitance ss: 233 violators; worst slew u_part3/hold9839/A 737.4 ps (limit 320.0)
   slew and capacitance ff: 146 violators; worst slew u_part3/hold9839/A 665.9 ps (limit 320.0)
   FAIL  whole slice setup ss -15.8 ps
   FAIL  slew and capacitance ss: 233 violators
   FAIL  slew and capacitance ff: 146 violators
   flat timing func: 3 misses

Trial view-slew
---------------

Before the fix was committed, the top's resizing round ran on a copy of this run's swap-stage database with copies of the views limited by hand (the same 320 ps on every input). The timer listed 348 violators before the round, all at partition pins (worst ``u_part3/req_wdata[82]`` 922.8 ps), and repair_design repaired them:

.. code-block:: text

   [INFO RSZ-0034] Found 272 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 410 buffers in 272 nets.

The trial was stopped in its incremental route, so that run clean-4b (the top rebuilt on the limited views) would not route beside it in the machine's 47 GB. It shows that the top's timer and repair_design honour the views' limit; the routed result is run clean-4b's.

Not covered by the fix: the three top cells whose slew flat timing reads over the limit (``_17380_/B2`` 384.8 ps, ``_17199_/C2`` 370.2 ps, ``_17382_/B2`` 324.4 ps) sit on ``pool_data`` nets of the south copies, driven by a partition output buffer (``BUFx6f``) through 35 to 42 fF of top wire. The view's output transition table is load-dependent, and the top's own timing and sign-off read those nets under the limit (worst slew at sign-off 281.4 ps at ``place6502/Y``); the flat netlist, with the partition's driver and its wire to the port, reads more.

Run clean-4b: the top rebuilt on the limited views
--------------------------------------------------

Run clean-4b is ``make signoff SIGNOFF_FLAGS=--record`` run again in run clean-4's folder after a fast-forward to commit 81df610 (01:50), so it is not a clean checkout. The partition's stages did not run again (their stamps held); its views stage wrote the views again with the limit (``view_limits: ... 602 data inputs limited to 320 ps, clock inputs left free: core_clk``), and the top ran again from its floorplan. The partition's sign-off ran again and passed with the figures above.

.. code-block:: text

   groute (repair with the limits): worst setup slack 4.5 ps, worst hold slack 8.3 ps   (clean-4: 13.7, 14.4)
   route: router violations 0
   egs_top ECO: 7 threshold swaps; setup 25.6 to 25.6 ps, hold 2.9 to 8.3 ps with extracted parasitics
   before the resizing round, 4 slew violators at the limits, none at a partition pin
   egs_top resizing round: 77 cells new or resized, 0 threshold swaps after routing; slew, capacitance
     and fanout misses 4 to 0; setup 25.6 to 24.9 ps, hold 8.3 to 8.4 ps with extracted parasitics
   resize: the incremental route completed in the first session; nothing to route again
   spine: 29,677 cells with taps, 24,149 without (clean-4: 23,856)

Flat timing on the new top and run clean-4's partition, func mode (shift: setup at least +9,078.2 ps for the pairs and +459.2 ps for the whole slice at SS, the same hold):

.. code-block:: text

   stream bank  setup ss (ps)        setup ff (ps)        hold ss (ps)         hold ff (ps)
   0      0-3   19.2 E5-E6           414.4 sideband       33.8 sideband        10.9 sideband
   1      0-3   19.2 E5-E6           430.7 E4-E5          28.6 sideband        9.0 sideband
   2      0-3   19.2 E5-E6           424.4 sideband       40.5 sideband        15.7 sideband
   3      0-3   19.2 E5-E6           430.7 E4-E5          35.8 sideband        13.1 sideband
   far pair     19.2                 414.4                28.6                 9.0
   whole slice setup ss: 9.2 ps      setup ff: 211.8 ps   hold ss: 12.6 ps     hold ff: 8.4 ps
   slew and capacitance ss: 6 violators; worst slew _17380_/B2 355.1 ps (limit 320.0)
   slew and capacitance ff: 2 violators; worst slew _17380_/B2 333.9 ps (limit 320.0)
   FAIL  slew and capacitance ss: 6 violators
   FAIL  slew and capacitance ff: 2 violators

The whole slice now meets setup (+9.2 ps at SS, was -15.8) and hold (+8.4 ps at FF), and no partition input is left among the slew violators (230 before). What remains are six top cells on nets that partition outputs drive:

.. code-block:: text

   _17380_/B2  355.1 ps     _17382_/B2  339.6 ps     _17199_/C2  326.1 ps
   _17386_/B2  325.1 ps     _26646_/A1  323.1 ps     _23500_/A1  323.0 ps      (SS, limit 320)

Their cause is the output side of the same view. In run clean-4 the top read ``_17380_/B2`` at 182 ps where flat timing read 384.8 ps (a session with the top's netlist, SPEF and the partition's SS view): the view's pin ``pool_data[404]`` has a load-dependent transition table, and 20.2 fF of pin capacitance that stands for the partition's own wire from its driver to the port. In the partition, that driver (``place8002``, ``BUFx6f``) sits 81.4 um from the port, and the wire's resistance, which the view leaves out, slows the edge before the top's 28 fF of wire. Of the partition's 1,080 output ports, 182 have their driver more than 50 um from the port (median 3.8 um, largest 117.8 um). The fix belongs to the partition: a driver at each output port, or a port load in its SDC that makes its repair buffer at the port. Both need the partition built again, which did not fit in this session.

Both levels passed sign-off again; the top's sign-off, which now reads the views' limit at each partition pin, found no slew miss:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.024949 ns, u_part3/pool_valid to u_pool_output.capture_data[336]$_DFF_P_/D
                      hold/func/FF: 0.008437 ns, u_core_reset.part_entry_rst_n$_DFF_P_/QN to u_core_reset.part_rst_n[0]$_DFF_P_/SI
   PASS  electrical   slew/func/SS: 0 pins over; worst place7196/A 0.3029 ns (at most 0.32)
   PASS  clocks       port_skew/func/SS/core_clk: 0.028795 ns (at most 0.04705)
   PASS  ir           drop/VDD: 1.2047 %, drop/VSS: 1.2601 % (at most 2)
   SIGNOFF PASS egs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: failed: own-checks          (flat-timing only; ir-split and its fault test passed)

Every other own check passed as in run clean-4, with the final floorplan check of both levels. ``runs/signoff.csv`` keeps run clean-4's figures, the last from a clean checkout.
