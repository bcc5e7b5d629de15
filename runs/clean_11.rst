Clean-11: the second build meant for release 1.3, whose top failed the clock report
====================================================================================

Run clean-11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone of commit 8112fbe with an empty ``build/`` and the specification's lock beside the clone. It started at 08:37. This record was written while the top's sign-off run and the own checks after ``clock-report`` were still running; what they gave is not in it.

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

Not known at this writing
-------------------------

The verdict of the top's sign-off (its ``clocks`` check holds the same bound), flat timing, the budget check and the other own checks and fault tests. This build is not release 1.3.
