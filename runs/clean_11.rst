Clean-11: the second build meant for release 1.3, whose top failed the clock report
====================================================================================

Run clean-11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 8112fbe with an empty ``build/`` and the specification's lock beside the clone. It started at 08:37 and ended at 14:43 (6 hours 6 minutes, with the partition's release run, a top trial, a partition trial and CI trials sharing the machine; the top's global route took 69 minutes and the resizing round's second route 50). It ended with:

.. code-block:: text

   SIGNOFF PASS egs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL egs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: own-checks signoff-top
   own-checks: failed: clock-report budget-check

Each failure is read to its cause below. Every fault test passed (``scan-shift-fault``, ``clock-report-fault`` and the others that failed in run clean-10 among them), as did ``scan-shift``, ``scan-in-loads``, ``four-state``, ``flat-timing``, ``check-channels``, the final floorplan check of both levels and ``ir-split``. This build is not release 1.3.

Partition
---------

Sign-off of ``egs_part`` gave ``SIGNOFF PASS egs_part: 28 passed``, and ``signoff run signoff/egs_part.toml -j 4 --release`` on this build, with the run's record in the clone's ``runs/signoff.csv``, gave ``SIGNOFF PASS egs_part: 29 passed`` (``record`` 17 of 17, ``drc`` 3 of 3 in 1,657 s). The partition's stage inputs are those of runs clean-9 and clean-10 and its final netlist is byte for byte theirs (``cmp`` on ``6_final.v``), so its figures repeat theirs: 57.33% with its 224 spares, setup +5.3 ps at SS, hold +12.2 ps at FF, 77.4 mW at TT. Its views differ from clean-10's only by the 150 ps input limit and the budget views' offsets.

Top
---

Built on those budget views with the 150 ps input limit and the resizing round's 30% margin:

.. code-block:: text

   egs_top after the tree: worst setup slack -14.9 ps, worst hold slack 13.4 ps
   egs_top after groute: worst setup slack -20.8 ps, worst hold slack 12.3 ps      (stage 4,163 s)
   egs_top routed, extracted: -2.5 / -6.8 ps; after the ECO's swaps +5.3 / +1.9 ps
   egs_top resizing round: 424 slew buffers on 360 nets, 2 hold buffers; its incremental
     route stopped (DRT-1231, u_regfile.csr_addr[0]/SI without an access point), and the
     second session routed the level again (2,996 s): +4.1 / +7.6 ps, one driver swapped
     to its fastest flavour for a slew miss, no miss left, then +5.8 / +8.5 ps
   design area, final: 124,530 um2

Clock report
------------

``make clock-report`` failed at SS and TT in ``func``:

.. code-block:: text

   FAIL  core_clk: 1198 port registers of 4639, insertion 495.4 to 577.4 ps (mean 517.8), skew 82.0 ps,
         worst 54.7 ps from the mean of all (522.7), bound 47.0 ps
         u_pool_output.out_valid$_SDFF_PN0_ at 577.4 ps, 54.7 ps off
         u_ingress.e0_index\[106\]$_DFF_P_ at 550.7 ps, 28.0 ps off

One port register stands out; the next is 28.0 ps off. Its clock path, read at SS on the final netlist and on the routed database before the ECO: the branch buffer ``clkbuf_4_10_0_core_clk_regs`` (BUFx12f at 158.3, 204.7 um) drives seven loads (36.8 fF), among them the leaf ``clkbuf_leaf_29_core_clk_regs`` (BUFx8 at 180.2, 258.4 um), 76 um away. That wire takes 31 to 33 ps and reaches the leaf at 101 to 105 ps of slew, so the leaf takes 50 ps; the leaf's nine sinks, ``out_valid`` the only port register among them, are clocked about 55 ps after the mean. The tree builder placed both buffers so, and no later stage moved them. The flow's own figures showed it coming: after the tree the port registers reached 585.4 ps against a mean of 547.6 ps, and after global route 49.1 ps off their mean. The partition's tree stage has corrections for early port registers and long clock wires to single sinks; the top's has none.

Top sign-off
------------

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2908 s
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.054699 ns (at most 0.04705), u_pool_output.out_valid$_SDFF_PN0_/CLK
              at 0.5774, mean 0.5227; 1 of 1193 port registers over
         fail port_skew/func/TT/core_clk: 0.048548 ns (at most 0.04705), u_pool_output.out_valid$_SDFF_PN0_/CLK
              at 0.4386, mean 0.39; 1 of 1193 port registers over
   SIGNOFF FAIL egs_top (not signed off): 28 passed; failed: clocks

Its figures: setup +6.1 ps at SS and hold +9.5 ps at FF (``setup_slack_ns=0.006135``, ``hold_slack_ns=0.009475``). Power at TT over the slice: 325.9 mW, against 328.9 mW in run clean-8 (release 1.2).

Flat timing passed: in ``func`` the whole slice keeps +5.3 ps of setup at SS and +8.7 ps of hold at FF, with no slew or capacitance violator (worst 309.7 ps at SS against 320 ps); in ``shift`` setup +433.9 ps.

Budget check
------------

``make budget-check`` failed on one side: ``req_write u_part3 func setup: partition side -15.0 ps``. Every spine side held. ``req_write``'s partition side falls with the slew that the top delivers at the pin, where an HB4xp67 hold cell takes the net: +32.3 ps in ``u_part0`` at 74.4 ps, +19.6 ps in ``u_part1`` at 88.4 ps, +18.1 ps in ``u_part2`` at 87.2 ps and -15.0 ps in ``u_part3`` at 110.0 ps, all within the views' 150 ps limit. It is the same side that run top-9 read 4.3 ps short at 104.5 ps. Commit 0de30be closes the partition's setup side of every input at that limit in its repair stages.

Fixes after this build
----------------------

- Budget check: commit 0de30be, above.
- Clock report and sign-off ``clocks``: commit f9dd37e moves a port register clocked more than 30 ps after the mean at SS to a nearby leaf net behind the same gate that clocks within 30 ps of the mean (``hasten_late_port_registers`` in the top's tree stage). Run again on this build's top placement, the tree stage moved ``out_valid`` 5.9 um to ``clknet_leaf_30_core_clk_regs``, and the port registers' latest arrival after the tree fell from 585.4 to 574.2 ps (mean 547.6 ps), with the same setup and hold after the stage's repair (-14.9 / +13.4 ps). Its global route (scratch, 4 threads, so not the same route as this build's 8) then read the port registers' latest 29.6 ps after the mean of all registers at SS (591.3 against 561.7 ps), where this build read 49.1 ps (610.0 against 560.9 ps), and setup and hold +17.8 / +13.2 ps after the stage's repair.

Neither fix has yet run in a full build.

Margins beside release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run clean-8)
     - run clean-11
   * - partition setup at SS / hold at FF (sign-off)
     - +5.6 / +12.8 ps
     - +5.3 / +12.2 ps
   * - top setup at SS / hold at FF (sign-off)
     - +14.1 / +5.8 ps
     - +6.1 / +9.5 ps
   * - whole slice, flat, setup at SS / hold at FF (``func``)
     - +5.6 / +5.2 ps
     - +5.3 / +8.7 ps

The top's setup fell by 8.0 ps against release 1.2; its worst path was not read for this record, since the build is not a release.
