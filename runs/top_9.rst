Top-9: the top on run clean-10's partition with the head's views and resizing round
==================================================================================

Run top-9 builds the top alone, in a scratch folder, from commit 0eef20d with the 150 ps input limit of commit a2d524a, on a copy of run clean-10's partition. The partition's views were rewritten by the new ``scripts/view_budget.py`` from clean-10's own views, with every data input's ``max_transition`` set to 150 ps by hand, and make was told not to rebuild the partition (``make -o`` on its stamps), so the partition's databases are clean-10's. It was started to judge the head's changes before a clean build, and stopped in its first detailed-route iteration when the session ended; nothing after global route was read.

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

Global placement repaired slew on 470, 362 and 281 nets in its three rounds, with the inputs now held to 150 ps and the outputs seen with their drive. The top reached global route 13.5 ps better in setup and 9.2 ps better in hold than clean-10. Whether the routed top, its resizing round and the own checks pass is not known from this run.
