Run clean-2: make signoff from a clean checkout
===============================================

Run clean-2 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit d59faba with an empty ``build/``, at the defaults of 8 threads and 6 sign-off jobs. It started at 11:40 and built both levels from synthesis, with the resizing round's swaps now made on the routed database (run clean-1).

Partition
---------

The partition's flow gave the figures of run part-10 up to the resizing round, and the round's two swaps after its route brought hold back as intended:

.. code-block:: text

   egs_part ECO: 27 threshold swaps; setup -1.8 to 5.4 ps, hold 4.5 to 6.7 ps with extracted parasitics
   egs_part resizing round: 21 cells new or resized, 2 threshold swaps after routing; slew, capacitance
     and fanout misses 0 to 0; setup 5.4 to 5.2 ps, hold 6.7 to 6.2 ps with extracted parasitics
   resize swaps: 2 made on the routed database

Its sign-off passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/core_clk: 0.029643 ns (at most 0.04705), u_lane.shown_select[0]$_DFF_P_/CLK at 0.2664, mean 0.2961
           slew/func/TT: 46.361 ps (at most 60)
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.92429 % (at most 1), drop/VSS: 0.90171 %
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS egs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run part-9
     - run part-10
     - run clean-2
   * - setup at SS, sign-off (ps)
     - +2.0
     - +5.2
     - +5.2
   * - hold at FF (ps)
     - +7.0
     - +1.0
     - +6.2
   * - port skew at SS (ps, limit 47.05)
     - 55.6
     - 29.6
     - 29.6
   * - IR drop, worst rail (limit 1.0%)
     - 0.90%
     - 0.92%
     - 0.92%
   * - power at TT (mW)
     - 78.3
     - 78.3
     - 78.3
   * - synthesised cells
     - 21,903
     - 21,903
     - 21,903
   * - verdict
     - FAIL (port skew)
     - 28 passed, record not applicable
     - PASS

Top
---

The top's build and sign-off were still running when this part of the record was written.
