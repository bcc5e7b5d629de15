Top-9: the top on run clean-10's partition with the head's views and resizing round
==================================================================================

Run top-9 builds the top alone, in a scratch folder, from commit 0eef20d with the 150 ps input limit of commit a2d524a, on a copy of run clean-10's partition. The partition's views were rewritten by the new ``scripts/view_budget.py`` from clean-10's own views, with every data input's ``max_transition`` set to 150 ps by hand, and make was told not to rebuild the partition (``make -o`` on its stamps), so the partition's databases are clean-10's. It was started to judge the head's changes before a clean build. Its first detailed route was stopped when a session ended; the next session ran it again from the saved global route with 6 threads (make with the partition's and the top's earlier stamps held old), then the ECO, the resizing round (stopped once by the memory watchdog while the release build's partition resized, and run again) and the final stage, and then the own checks that failed in run clean-10 and a sign-off run of the timing, electrical, clock, IR and power checks (``signoff run --only``, no DRC or LVS, so no verdict).

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-10 (clamped budget views, 320 ps input limit)
     - run top-9
   * - setup / hold after the clock tree (ps)
     - -2.0 / +13.1
     - +18.2 / +10.8
   * - setup / hold after global route, before its repair (ps)
     - -49.9 / -5.7
     - -50.2 / -8.7
   * - setup / hold after global route (ps)
     - -36.1 / +3.0
     - -22.6 / +12.2
   * - worst setup path after global route
     - ``req_wdata[145]`` to the north copies
     - ``u_ingress.e2_row[38]`` to ``u_part3``'s ``req_row[8]``, against the budget
   * - design area after global route (um2)
     - 124,508
     - 124,501
   * - slew misses after global route
     - 1
     - 1
   * - router violations after iteration 0 of detailed route
     - 12,795
     - 11,543
   * - routed, extracted, before the ECO (ps)
     - -21.7 / not read
     - -3.8 / -2.8
   * - after the ECO's swaps (ps)
     - -1.1 / +2.9
     - +9.6 / +3.0
   * - resizing round
     - 79 slew buffers, 13 hold buffers; one slew miss left
     - 422 slew buffers on 374 nets (30% margin), 20 hold buffers; after its route -20.6 / +5.2, after 13 swaps +9.3 / +7.3; no slew or capacitance miss left, so no driver swap
   * - design area, final (um2)
     - 124,514
     - 124,533

Global placement repaired slew on 470, 362 and 281 nets in its three rounds, with the inputs now held to 150 ps and the outputs seen with their drive. The top reached global route 13.5 ps better in setup and 9.2 ps better in hold than clean-10. The routed top closed in the flow's timer, and every check that failed in run clean-10 was run on it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF PARTIAL egs_top (not signed off): 5 passed; not run: lock, design, bench, coverage, mutants, gatesim,
     size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners,
     parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

   make clock-report           passed (spare flops left out; top port registers within 31.7 ps of the mean at SS)
   make check-channels         passed (channels 9.960 um, 240 spare and tie cells in 15 clusters as planned)
   make check-floorplan-final  passed
   make flat-timing            passed: func whole slice setup +5.3 ps at SS, hold +9.1 ps at FF; 0 slew or
                               capacitance violators (worst 292.1 ps at SS against 320 ps)
   make budget-check           failed: short side  req_write u_part3 func setup: partition side -4.3 ps

So on this top the budget views, the 150 ps input limit and the resizing round's margin left no electrical miss and no flat slew violator, and one short side where run clean-10 had six. ``req_write`` meets an HB4xp67 hold cell at the pin in every copy, and its partition side follows the slew that the top delivers there: +31.7 ps in ``u_part0`` at 75.0 ps, +9.3 ps in ``u_part2`` at 90.7 ps, +5.4 ps in ``u_part1`` at 99.1 ps and -4.3 ps in ``u_part3`` at 104.5 ps, all within the 150 ps limit. The partition had closed that side at its SDC's ``BUFx2`` driving cell, a sharp edge. Read on run clean-11's routed partition at SS with the partition's SDC (``set_input_transition`` in place of the driving cell), the worst input path of a group loses up to 15 ps from 0 to 50 ps of slew and up to 38 ps more up to 150 ps (a scratch session, ``set_input_transition`` on every data input), and at 150 ps ``csr_addr`` (-33.1 ps), ``csr_wdata`` (-11.2), ``req_write`` (-7.7) and ``csr_write`` (-4.9) are short. The head therefore closes the partition's setup side of every data input at the views' 150 ps limit (the plan's Partition port budgets); the partition's hold side stays at the ``BUFx2``'s edge.
