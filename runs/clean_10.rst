Clean-10: the release build of release 1.3 that failed four own checks and the top's sign-off
========================================================================================

Run clean-10 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit a6deca3 with an empty ``build/`` and the specification's lock beside the clone. It started at 02:59 and ended at 07:22 (4 hours 23 minutes; the top's DRC, own checks and the partition's release run shared the machine). It ended with:

.. code-block:: text

   SIGNOFF PASS egs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL egs_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: check-floorplan-final own-checks signoff-top
   own-checks: failed: clock-report flat-timing budget-check check-channels scan-shift-fault clock-report-fault

So this build is not release 1.3. Every failure was read to its cause below, and the commits after a6deca3 change the flow and the checks at those causes. None of them has yet run in a clean build. ``ir-split`` and its fault test passed; ``scan-shift``, ``scan-in-loads``, ``four-state`` and the other fault tests passed.

Partition
---------

Sign-off of ``egs_part`` gave SIGNOFF PASS (28 checks). The partition's stage inputs were those of run clean-9, and its databases from global route to the final one are byte for byte those of run clean-9 (``cmp`` on ``5_route.odb`` and ``6_final.odb``), so its figures repeat clean-9's. ``signoff run signoff/egs_part.toml -j 4 --release`` on this build, with the run's record in the clone's ``runs/signoff.csv``, gave ``SIGNOFF PASS egs_part: 29 passed`` (``record`` 17 of 17, ``drc`` 3 of 3 in 1,555 s, ``lock`` 3 of 3).

.. code-block:: text

   egs_part after groute: worst setup slack -45.2 ps, worst hold slack 15.1 ps
   egs_part routed, extracted: worst setup slack -69.9 ps, worst hold slack 0.6 ps
   egs_part ECO: 6 hold swaps, then 621 setup swaps in four rounds; setup 5.1 ps, hold 5.9 ps
   egs_part resizing round: setup 3.0 ps, hold 12.2 ps (the flow's timer)

   PASS  slack   setup/func/SS: 0.005314 ns, u_lane.operand_select[0]$_DFF_P_/QN to u_lane.g_set[1].sum[623]$_DFF_P_/D
                 output_setup/func/SS: 0.024518 ns to pool_data[543]
                 hold/func/FF: 0.012249 ns, u_bank.group_e4[0]$_DFF_P_/QN to u_bank.word_e5[279]$_DFF_P_/SI
   PASS  ir      drop/VDD: 0.28557 % (at most 1); drop/VSS: 0.28929 %
   PASS  clocks  port_skew/func/SS/core_clk: 0.035996 ns (at most 0.04705); slew/func/TT: 31.953 ps
   PASS  power   total: 77.44 mW at TT
   PASS  floorplan check (final): utilisation 57.3%, SLVT 3.9%, 5 chains of at most 832 flops and 16 spare flops
         off the chains, 256 spare and tie cells in 16 clusters as planned, 28.46 um2

.. figure:: egs_part_spares.png

   The final partition of run clean-10 (``make spare-image``): cells blue, SRAM macros brown, the 16 spare clusters red, drawn a few pixels larger than they are.

.. figure:: egs_top_spares.png

   The final top of run clean-10: the four copies brown, the spine's cells blue, its 15 spare clusters red.

Area by stage, beside run clean-8
---------------------------------

From ``make area-table RUN=clean-10`` (``doc/area_table.rst``, which the plan includes). The core grew by one row pair (29,573.6 to 29,650.8 um2) inside the frozen outline.

.. list-table:: Partition area by stage, um2 (utilisation of the core)
   :header-rows: 1

   * - stage
     - clean-8 (no spares)
     - clean-10 (224 spares)
   * - synthesis, standard cells
     - 3,260.5
     - 3,260.5
   * - placement, total
     - 16,839 (56.94%)
     - 16,750 (56.49%)
   * - clock tree, total
     - 17,123 (57.90%)
     - 16,969 (57.23%)
   * - detailed route, total
     - 17,145 (57.97%)
     - 16,997 (57.32%)
   * - final, total
     - 17,147 (57.98%)
     - 17,000 (57.33%)
   * - final, standard cells
     - 4,506.3
     - 4,359.2

The final 57.33% meets the floorplan check (at most 58.0%) and the aim of 57.5%, with the spares in. The spine grew from 4,267.8 to 4,573.0 um2, most of it hold cells (below). Power at TT over the whole slice: 326.5 mW (sign-off ``power`` of ``egs_top``), against 328.9 mW in run clean-8; the partition 77.4 mW against 78.3 mW.

Top
---

The top was built on the partition's budget views. It read -49.9 ps of setup before the global-route repair and -36.1 ps after it (``req_wdata[145]`` to the north copies), -21.7 ps routed, -1.1 ps after the ECO's 26 swaps and -0.9 ps after the resizing round, whose 79 slew buffers and 13 hold buffers left one slew miss. Its timer's worst path is ``u_part0``'s ``pool_valid`` into the capture gate's enable, against the budget. Sign-off, which times the partition's real views:

.. code-block:: text

   PASS  slack       setup/func/SS: 0.00963 ns, u_sideband.info_line[440]$_DFF_P_/QN to u_crossbar.g_lane[0].row_q[246]$_SDFF_PN0_/D
                     hold/func/FF: 0.008528 ns, idx_data[81] to u_ingress.e0_index[81]$_DFF_P_/D
                     setup/shift/SS: 0.45613 ns
   PASS  ir          drop/VDD: 1.1927 % (at most 2), drop/VSS: 1.2501 %
   PASS  clocks      port_skew/func/SS/core_clk: 0.034184 ns (at most 0.04705); slew/func/TT: 27.948 ps
   PASS  power       total: 326.5 mW at TT
   FAIL  electrical  slew/func/SS: 1 pins over; worst place6699/A 0.3352 ns (at most 0.32)

Failures and their causes
-------------------------

- **Top slew, sign-off and flat (``place6699/A``, 335.2 ps against 320 ps at SS).** ``net6692`` runs 156 um from a BUFx3 at y = 141 um to the BUFx2 ``place6699`` at y = 297 um. Before the resizing round it read 238.9 ps with 30.1 fF (eco extraction), so the round's repair, with its 20% margin (256 ps), left it alone; its incremental route then rerouted the net to 39.2 fF (final extraction), and the load read 335.2 ps. A BUFx3_SL driver would read 320.0 ps and a BUFx4f_SL 299.3 ps (trial on the final netlist). The head repairs the top's round to a 30% margin and swaps the drivers of misses left after its route to their fastest flavour (``repair_electrical_by_swaps``).
- **Flat slew (``_23544_/A1``, 329.0 ps).** ``rd_row[321]`` runs from ``u_part1``'s pin to four OA21 gates up to 70 um apart (33.3 fF). The top read it at 318.5 ps on the real view but at 211.6 ps on the budget view it was built and repaired on, which also gave every load the pin's own slew: ``scripts/view_budget.py`` clamped each output's delay table entry by entry to the budget, so the table was flat and the timer saw no drive resistance. The head moves each table by one offset taken at the SDC's output load, so the budget view keeps the real view's slope; on this build it then reads 318.5 ps like the real view.
- **Budget check: six partition sides short** (``csr_wdata`` ``u_part2`` -5.4 and ``u_part3`` -1.4 ps, ``pool_grant`` ``u_part1`` -5.7 ps, ``req_row`` ``u_part2`` -4.5 ps, ``req_write`` ``u_part2`` -18.6 and ``u_part3`` -3.0 ps, setup in ``func``), every spine side positive. Flat timing of ``req_write`` into ``u_part2``: the pin's slew is 164.7 ps (a BUFx3 driving 36.2 fF), and the partition's HB4xp67 at the pin takes 202.8 ps, against 126.0 ps at 62.4 ps in ``u_part0``. The views' input constraints are scalars taken at the partition SDC's driving cell, so neither view shows the top that cost. 775 partition pins of this top read over 100 ps and 131 over 150 ps at SS. The head limits the views' data inputs to 150 ps (``VIEW_INPUT_MAX_TRANSITION_PS``, was the kit's 320 ps).
- **Clock report: ``spare_bank_2_flop/CLK is clocked by 0 clocks``** in every mode and corner, and so its fault test missed its line. The script had no rule for the spare flops, whose clock pins sit on ties. The head counts and leaves out a flop whose name is a spare flop's and whose clock net a tie drives; its fault test adds a port register clocked from a spare tie and a spare flop on an undriven clock net, and both fail. On this build the fixed report passed all 18 runs (``egs_part``: 16 spare flops left out, port registers within 36.0 ps of the mean at SS).
- **Scan shift fault test: ``KeyError: 'QN'``.** ``tests/cases/damage_scan.py`` indexed every scan flop by its QN net, and a spare flop's output is open. The head leaves flops without QN out; on this build all three damaged inputs then fail as they must.
- **Top floorplan check: ``M6 straps in the spine: VDD 79, VSS 80``** (final and ``check-channels``). The slice is 1.08 um taller with the partition's extra row pair, and the spine's M6 pattern, VSS at 1.053 um and VDD at 1.437 um from the south edge every 5.4 um, now fits one more VSS strap at 427.653 um, whose VDD twin would cross the 428.220 um die edge. The head's check requires the spine's M5 to M7 straps to alternate between the rails and allows one strap more only at the end of the pattern within a pitch of the die edge; a damaged copy without the northmost VSS strap and one middle VDD strap fails it.

Margins beside release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run clean-8)
     - run clean-10
   * - partition setup at SS / hold at FF (sign-off)
     - +5.6 / +12.8 ps
     - +5.3 / +12.2 ps
   * - top setup at SS / hold at FF (sign-off)
     - +14.1 / +5.8 ps
     - +9.6 / +8.5 ps
   * - whole slice, flat, setup at SS / hold at FF (``func``)
     - +5.6 / +5.2 ps
     - +5.3 / +8.4 ps
   * - flat slew violators at SS
     - 0
     - 2

The top's setup fell by 4.5 ps, more than 2 ps. Its worst path is the same as in run clean-8, from ``u_sideband.info_line[440]`` through its fanout tree to a lane 0 crossbar register (``row_q[246]``, in clean-8 ``row_q[109]``), read with the flow's timer on both final databases at SS. From the launching QN to the D pin it takes 768.2 ps against 749.4 ps, 18.8 ps more, most of it at ``place8044``, a BUFx5 driving 11.0 fF behind a BUFx6f that drives 41.3 fF (86.1 ps). The launching clock came 7.0 ps earlier and the capturing one 7.6 ps later, so the slack fell by 4.5 ps. The tree's buffers were placed anew in the spine that now holds spares and was built on the budget views; which of the two moved them was not traced. The top's hold at FF rose from +5.8 to +8.5 ps (``idx_data[81]``), after the resizing round's hold step (13 hold buffers) took the top's hold from +2.9 to +8.4 ps in the flow's timer.

Flat timing of ``func``: all 16 stream and bank pairs met setup (worst +7.7 ps at SS, E5-E6) and hold (worst +9.9 ps at FF); the far pair across the edge kept +146.7 ps into the north copies and +166.6 ps out of bank 2 at SS. ``shift``: whole slice setup +456.1 ps, hold +8.4 ps.

Not read
--------

- The spine's 2,220 hold cells before D pins fed from a partition output (162.0 um2) are new against run clean-8; they follow from the top's repair against the early budget views, and the figure was not split further.
