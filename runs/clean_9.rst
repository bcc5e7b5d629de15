Clean-9: the first make signoff with spares, budget views and the recovered area
==============================================================================

Run clean-9 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 95f08ad with an empty ``build/``, started before CI had read that commit. CI's early sign-off then found that the partition's new ``shift`` SDC put an input delay on the ``csr_rdata`` outputs (``csr_*``), and CI's bump check that the taller slice gives the north pads one more feed point each. Both fixes (ed8854c, ac45ccf) were pulled into the clone while the partition was routing. No stage reads either file, only the sign-off steps, so they saw the fixed files. The build record names 95f08ad, so this run is a trial of the flow and not the release build.

Partition
---------

Sign-off of ``egs_part`` gave SIGNOFF PASS (28 checks; ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable), in 81.7 minutes of flow.

.. list-table:: Partition area by stage, um2 (utilisation of the core)
   :header-rows: 1

   * - stage
     - clean-8 (core 29,573.6 um2, no spares)
     - clean-9 (core 29,650.8 um2, 224 spares)
   * - global placement and placement
     - 16,839 (56.94%)
     - 16,750 (56.49%)
   * - clock tree
     - 17,123 (57.90%)
     - 16,969 (57.23%)
   * - global and detailed route
     - 17,145 (57.97%)
     - 16,997 (57.32%)
   * - final
     - 17,147 (57.98%)
     - 17,000 (57.33%)

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - figure
     - clean-8
     - clean-9
   * - setup, ``func``, SS
     - +5.6 ps
     - +5.3 ps
   * - hold, ``func``, FF
     - +12.8 ps
     - +12.2 ps
   * - setup, ``shift``, SS
     - +4,445.0 ps
     - +3,706.6 ps (the scan ports now keep 3970 ps of the partition's share)
   * - port registers from the mean at SS (limit 47.05 ps)
     - 28.2 ps
     - 36.0 ps
   * - mean insertion at SS and FF
     - 295.7 and 177.6 ps
     - 300.0 and 178.7 ps
   * - static IR drop, VDD
     - 0.52%
     - 0.29%
   * - power at TT
     - 78.3 mW
     - 77.4 mW
   * - SLVT share
     - 5.1%
     - 4.5%

The tree without dummy loads spread further once the wires were routed. After global route its registers lay up to 44.8 ps from the mean at SS, against 36.5 ps in run clean-8, and the E10 accumulate (``operand_select`` to the sums) read -95.6 ps before repair, against -48.4 ps. The routed partition then read -69.9 ps of setup (``pool_data[480]``, whose mux inverter, an INVx1 at y = 119 um, drives 33 um of wire to the port buffer at y = 151 um), and the ECO's threshold swaps needed 621 setup swaps to reach +5.1 ps, where run clean-8 needed 11. The resizing round's new hold step left the partition's hold at +12.2 ps at FF. The judgement of part-13 at the clock tree stage could not show the routed spread.

Top
---

The top was built on the routed partition's budget views. After global route it read -36.1 ps at SS against them, on ``req_wdata[145]`` of the north copies, whose last BUFx2 drives 20.5 fF to both north pins in 261.9 ps. The routed top read -21.7 ps of setup and -3.5 ps of hold before the ECO's swaps and -1.1 ps and +2.9 ps after them: setup from ``u_part0``'s ``pool_valid`` into the capture gate's enable, against the budget, and hold on ``idx_data[78]``, where the swaps again had no slower flavour (round 3: 7 failing endpoints, no swap). The resizing round found 79 slew violations and 9 hold endpoints below the 8 ps target, and inserted 79 buffers and 13 hold buffers (the partition's round inserted 3 hold buffers for 3 endpoints).

Not read: the top's resizing round was still in detailed route when this record was written, so the top's final timing, its sign-off, the own checks (among them ``make budget-check``), the final floorplan check of the top and ``ir-split`` of this run are not known here. A later attempt to finish this top's resizing round in the same folder was stopped by a memory guard, to leave room for run clean-10, whose partition and whose top up to the ECO repeat this run's figures (``clean_10.rst`` gives the rest).
