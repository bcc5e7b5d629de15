Partition utilisation: where the final area went, and two trials
================================================================

Run clean-2 missed one target of the project's own floorplan check: the partition's final database read 58.1% utilisation (cells, taps and macros over the core) against 56% with its 2-point tolerance, while the placed database read 56.4%. This record follows the 479 um2 that the stages after placement added, and the two trials that decided the flow change of commit 1717ad4.

Where the area went
-------------------

Cells by the name that the stage that made them gives (``hold*`` from hold repair, ``clkbuf*`` and ``clkload*`` from the tree, ``place*`` from repair in placement), read from clean-2's databases by a script outside the repository:

.. list-table::
   :header-rows: 1

   * - cells
     - 4_place
     - 4_cts
     - 5_1_groute
     - 6_final
   * - hold buffers (BUFx2, RVT)
     - 0
     - 3,612 (263.3 um2)
     - 3,910 (285.0 um2)
     - 3,910 (285.0 um2)
   * - clock tree buffers and loads
     - 0
     - 1,066 (168.5 um2)
     - 1,066 (168.5 um2)
     - 1,066 (168.5 um2)
   * - other repair buffers
     - 0
     - 47 (4.0 um2)
     - 182 (16.3 um2)
     - 199 (17.8 um2)
   * - all cells and taps
     - 4,053.5 um2
     - 4,492.1 um2
     - 4,530.3 um2
     - 4,532.3 um2

Hold buffers were 60% of the growth. Their loads in the final database: 1,633 scan inputs (SI), 971 further hold buffers, 604 BUFx2 cells, 550 D pins and 194 other pins. (In trial hold-b below, 564 of the 575 BUFx2 cells behind a hold cell were input port buffers that feed port registers.) Each BUFx2 gives about 15 ps at FF for 0.073 um2.

The scan inputs took the most. The chains are cut from a rough placement before the real one (``flow/global_place.tcl``), so neighbours in a chain often end up on different clock leaves. In clean-2's tree, 2,513 of the 3,669 flop-to-flop scan links joined flops on different leaf buffers, and hold repair buffered 1,562 of them. Of the 1,156 links inside one leaf, it buffered 4. An SI path across two leaves in trial hold-a's tree stage (the same tree as clean-2's) read, for example, 216 ps of launch clock and 295 ps of capture clock at FF: 79 ps of skew against about 31 ps of clock to output.

Trial hold-a: delay cells for hold repair
-----------------------------------------

The flow's dont-use list bars every ``*xp*`` cell, and with it the kit's delay cells HB1xp67 to HB4xp67. HB4xp67 (RVT) gives about 35 to 45 ps at FF for 0.102 um2, twice the delay of a BUFx2 for its area. The trial let hold repair alone use the four HB cells (setup repair first, then hold repair with the cells allowed, then the list restored), from clean-2's placed partition in a scratch copy of its build.

- Tree stage: 2,373 HB4xp67 in place of 3,612 BUFx2; area 17,104 um2 against 17,132 um2 (the flow's own report).
- Global route: area 17,126 um2 against 17,171 um2, utilisation 57.9% against 58.1% (the floorplan check on ``5_1_groute.odb``), setup +22.6 ps and hold +15.0 ps against +10.3 ps and +14.9 ps.
- Detailed route: 0 violations at the end of the router's iterations (10,287, 1,937, 1,588 after the first three), as in clean-2. The trial was stopped there.

With one HB4xp67 for each of the 1,638 scan links that still needed one, 57.9% left 0.1 points of the tolerance, too little to hold through the ECO stages.

Trial hold-b: chains restitched by leaf, and the delay cells
------------------------------------------------------------

``flow/scan_leaf.tcl`` runs in the partition's tree stage once the tree is built and before repair. It orders the scan flops leaf by leaf (each leaf's flops by nearest neighbour, the leaves by nearest centroid), cuts the order into the same five chains of 832, and reconnects each chain between the nets that its scan ports feed and are fed by, through the port buffers. Buffers left without a load are removed. The trial ran from clean-2's placed partition with both changes:

.. code-block:: text

   Restitched 4160 flops on core_clk by clock leaf (519 leaves) into chains of 832, 832, 832, 832, 832:
   3637 of 4155 links inside one leaf, 14 unloaded buffers removed

- Tree stage: 1,072 HB4xp67 hold cells, of which 360 on scan inputs; area 16,978 um2 (57.4%).
- Global route: area 17,000 um2, utilisation 57.5%, setup +27.7 ps and hold +15.1 ps, no overflow.
- Scan shift (``scripts/scan_shift.py``) on the netlist of the trial's tree-stage database: all five chains delivered their pattern, 832 flops each, and the 12 SRAM enables stayed at 0.
- Detailed route: 0 violations. The trial was stopped in the resizing round, once run clean-3 had reached the same stage with the same figures.

The 519 leaves count every net on a register clock pin, including the single-register nets of the port registers that the tree stage delays on purpose.

The floorplan check traced the restitched chains as 27 flops long and passed, because its trace followed BUF and INV cells only and stopped at the first HB cell. It now follows HB cells too, and fails when any scan flop is on no traced chain; its damaged floorplan in CI cuts one scan link, and the check reports ``194 of 4160 scan flops are on no traced chain``.

The swap stage's own summary in this trial, and in run clean-3, reads ``setup -6.7 to -1003.1 ps``. That figure is the timer's in the stage's session after its eight swaps: ``worst_slack -max`` gave -1003.1 ps (TNS -2,000.6 ps over two endpoints), while ``report_checks`` and ``find_timing_paths`` in the same session found no path below +8.8 ps, and every input pin of the eight swapped cells read +21.0 ps or more (their scan enables have no constraint). A new session on the database that the stage wrote, with the same SDC and SPEF, reads +8.8 ps. So the figure is a stale value of the timer's incremental update, not a path; the resizing round, which loads the database afresh, starts from +8.8 ps. The stage script is unchanged.

The clean run that decides the change is run clean-3 (its own record).
