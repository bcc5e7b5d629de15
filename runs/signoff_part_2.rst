Partition closure and sign-off
==============================

Run part-7 took ``egs_part`` from synthesis to GDS again after two RTL changes, and ``signoff run signoff/egs_part.toml --record`` on its final database gave SIGNOFF PASS, with every check passed and the figures written to ``runs/signoff.csv``.

The first full run (``signoff_part_1.rst``) had missed setup on two paths. The E5 read word went through the ECC decode and an OR over four code words into the corrected-count register, so the bank now registers each code word's corrected flag at E6 and forms the count event at E7. The worst remaining path ran from the ``pool_grant`` input through the set bookkeeping into the shown-set select copies, and the lane now forms its next state for both values of the release, letting the late grant pick one just ahead of the registers. Repair after the tree and at global route also aimed 30 ps above zero setup and 15 ps above zero hold, against the 30 ps that detailed routing had cost.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - placement (ideal clocks)
     - +4.7
     - 0.0
     - was -18.2 ps before the RTL changes
   * - clock tree, repaired
     - +11.4
     - -4.0 (-9.4 at SS)
     - register arrivals 276 to 352 ps at SS, mean 302 ps
   * - global route, repaired
     - +23.7
     - +15.0
     - no overflow
   * - detailed route, extracted
     - +9.8
     - -3.4
     - 0 router violations, 0 antenna nets, 32 minutes on 8 threads
   * - ECO (threshold swaps)
     - +9.8
     - +4.1
     - five cells swapped, no wire changed

The ECO stage swaps cells between the kit's threshold flavours, which share one layout, so the routing and the extracted parasitics stay valid. Its first swaps moved the two launching registers of the worst hold paths (``u_lane.current_set[1]`` and ``[2]``) from LVT to RVT. An incremental repair that added cells and reopened the router had been tried first on a copy of the routed database. It took 31 minutes on 4 threads and lost 60 ps of setup, because the changed nets were timed without wires (``EST-0027``).

The final stage's report had read the pool outputs 26 ps worse than the sign-off run, since it read the SDC before the SPEF and so counted the port delays from an estimated clock. It now reads both twice, as the ECO stage does, and its figures equal the sign-off's. Setting the kit's via resistances before extraction was also tried, and the SPEF came out identical, so it was dropped.

Sign-off figures (``signoff run --record``, 4 jobs, about 20 minutes)::

  setup_slack_ns=0.009836 hold_slack_ns=0.004076 power_mw=78.258
  synth_cells=22091 cell_area_um2=4373.3 wire_length_um=3.7134e+05
  SIGNOFF PASS egs_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures through the SRAMs are estimates, since their timing views are typical only. Hold at FF has 4.1 ps of margin, which flat timing may read 4 to 6 ps worse. Flat timing on the extracted netlists has not been run, since the top is not routed (``top_route.rst``).
