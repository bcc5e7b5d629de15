Top-8: the top on budget views of run clean-8's partition
=========================================================

In the routed top of run clean-8 the spine's side of two partition budgets was short although flat slack was positive: ``pool_valid`` of ``u_part0`` and ``csr_wdata`` of the north copies. The top had been timed and repaired against the partition's views, which carry its real arrivals, so the spine could spend what the partition left unused and its side moved with every build. Run top-8 built the top from synthesis to the resizing round, in a scratch folder on 8 threads (4 for the resizing round), against budget views written from run clean-8's routed partition (``scripts/view_budget.py``). Each port of those views changes, is required and is held at the later of its budget and the partition's own timing, counted from the copy's clock pin plus the partition's mean insertion from its pin: 292.1 ps late at SS and 154.8 ps early at FF.

The top's own timing on these views, as each stage reports it:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - clock tree
     - -8.6
     - +13.1
   * - global route, before repair
     - -47.2
     - -5.9
   * - global route
     - +21.9
     - +14.2
   * - ECO swaps, before and after
     - -31.0 to +9.1
     - -10.6 to -2.9 (``idx_data[80]``)
   * - ECO resizing round
     - +5.6
     - -2.7

Flat timing of run clean-8's partition with the top of run top-8, split at each copy's edge by ``scripts/budget_table.py`` with the same reference, gave no short side in either mode. Against the same split of run clean-8:

.. list-table:: Spine's side of the two short groups, setup at SS, ``func`` mode (ps)
   :header-rows: 1

   * - group and copy
     - clean-8
     - top-8
   * - ``pool_valid``, ``u_part0``
     - -17.9
     - +28.0
   * - ``csr_wdata``, ``u_part2``
     - -49.7
     - +61.7
   * - ``csr_wdata``, ``u_part3``
     - -43.3
     - +60.3

Both groups were fixed where they failed: the top's repair now sizes the spine's path from ``pool_valid`` to the capture enables and the register file's ``csr_wdata`` wires to the north copies for the budget, and no split had to move.

The hold miss on ``idx_data[80]`` is the top's thinnest path of run clean-8 again (+5.8 ps on ``idx_data[89]`` there). The capture register ``u_ingress.e0_index`` is clocked about 47 ps after the top's reference register, and the data passes only the input port buffer and one placement buffer, both RVT already, so the ECO's threshold swaps had no slower flavour to take (round 3: one failing endpoint, no swap), and no later stage added a delay cell. The resizing round now also repairs hold with delay cells on the extracted wires, routed with its other changes. In a second resizing round on top-8 it found 6 endpoints below the 8 ps target and inserted 7 hold buffers. That round was stopped in detailed routing to leave the memory to run clean-9, so its result was not read.

Memory: the top's detailed route took 25 GB, and a first attempt beside two partition routes was killed for memory.
