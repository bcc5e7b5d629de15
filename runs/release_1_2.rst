Release 1.2
===========

Release 1.2 is the build of run clean-8, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c090f8d (``clean_8.rst``). Its record (``runs/signoff.csv``) was committed as 33d2c21, together with c5155af, which fixes the make call of one fault test. The clone was fast-forwarded to 33d2c21, where ``make check-review-fault`` passed on the build and ``make -n`` listed no stage, and then ``make handoff``, ``make handoff-timing`` and ``signoff run --release`` ran there on both levels, with 4 jobs each and output folders of their own (``build/release/<level>``). The commits after c090f8d change run records, documents, the Makefile's fault and hand-off targets and the hand-off scripts, so no stage of the build depends on them.

.. code-block:: text

   signoff run signoff/egs_part.toml -j 4 --release --out build/release/egs_part
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS egs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/egs_top.toml -j 4 --release --out build/release/egs_top
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2771 s
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS egs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the record check compares the run's figures with ``runs/signoff.csv`` of run clean-8, and every figure lay within its tolerance. The tag ``release-1.2`` is on commit 33d2c21. The specification's lock lay beside the clone, so ``lock`` ran and passed on both levels.

Hand-off
--------

``make handoff`` wrote 32 files with a manifest of commit 33d2c21 and a clean tree. Every corner picked its own reference register at both levels, so each level and mode is delivered as one SDC per corner, for example:

.. code-block:: text

   egs_top_func_ss.sdc: core_clk u_pool_output.capture_data[730]$_DFF_P_/CLK, fab_clk u_ahb_slave.phase[0]$_DFF_P_/CLK
   egs_top_func_ff.sdc: core_clk u_pool_output.capture_data[250]$_DFF_P_/CLK, fab_clk u_ahb_slave.hold_wdata[12]$_DFFE_PP_/CLK

``make handoff-timing`` checked the files against the manifest, held the GDS to the frozen outline, read each delivered SDC in a session without the sign-off command's procedure and compared every endpoint's worst setup and hold slack with the flow's SDC on the same netlist and parasitics, then ran flat timing on the delivered files one corner at a time:

.. code-block:: text

   gds_outline: PASS  egs_top: drawn extent 368.928 x 427.140 um against 368.928 x 428.220 um
   egs_part func ss, egs_part_func_ss.sdc: 21356 items equal, worst setup 5.6 ps, worst hold 26.7 ps
   egs_part shift ff, egs_part_shift_ff.sdc: 21332 items equal, worst setup 4668.0 ps, worst hold 12.8 ps
   egs_top func ss, egs_top_func_ss.sdc: 25245 items equal, worst setup 14.1 ps, worst hold 20.3 ps
   egs_top func ff, egs_top_func_ff.sdc: 25245 items equal, worst setup 224.9 ps, worst hold 5.3 ps
   egs_top shift ss, egs_top_shift_ss.sdc: 25272 items equal, worst setup 512.4 ps, worst hold 20.3 ps
   flat timing func: no negative slack (SS: whole slice setup 5.6 ps; FF: hold 5.3 ps)
   flat timing shift: no negative slack
   handoff-timing-fault: the check fails on the damaged input, as it must   (outline, moved reference, unknown pin)

All 12 comparisons (two levels, two modes, SS, TT and FF) were equal item by item, and the fault test's moved reference gave ``FAIL  2460 of 25168 items differ``.

What stays open in the release:

- The SRAM views are typical only, so timing, power and IR figures through the macros are estimates.
- Sign-off DRC ran on sampled windows, LVS traced metal and vias to the cells' pins without device extraction, and the kit has no antenna rules.
- The bumps of the IR analysis are assumed.
- In the routed top, the spine's side of the ``pool_valid`` and ``csr_wdata`` budgets is short in some copies (up to 27.3 and 40.5 ps), with positive flat slack through every pin (integration notes, Partition port budgets).
- Thin margins: partition setup +5.6 ps at SS, top hold +5.8 ps at FF (+5.2 ps flat), partition utilisation 58.0% against 56% with a 2-point tolerance.
