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

The top was built on the partition's routed views of this run. Global route ended with no overflow (28.6% of the resources used) at +10.8 ps setup and +12.7 ps hold. Detailed route left 0 violations, the swap stage made 7 swaps (hold +5.4 to +8.2 ps at FF, setup +15.3 ps), and the resizing round replaced or added 42 cells and needed no swap after its route:

.. code-block:: text

   egs_top ECO: 7 threshold swaps; setup 15.3 to 15.3 ps, hold 5.4 to 8.2 ps with extracted parasitics
   egs_top resizing round: 42 cells new or resized, 0 threshold swaps after routing; slew, capacitance
     and fanout misses 0 to 0; setup 15.3 to 15.4 ps, hold 8.2 to 8.3 ps with extracted parasitics

Its sign-off passed every check, with the partition's verdict of this run in ``levels``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
           setup/func/SS: 0.015359 ns (at least 0), u_part0/pool_valid to u_pool_output.capture_data[349]$_DFF_P_/D
           hold/func/FF: 0.008334 ns (at least 0), u_sideband.info_line[464]$_DFF_P_/QN to u_crossbar.g_lane[1].mult_q[0]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst place6568/Y 0.2913 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.016236 ns (at most 0.04705)
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.2101 % (at most 2), drop/VSS: 1.2659 %
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       egs_part: .../signoff/egs_part/report.json says PASS
   SIGNOFF PASS egs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run top-7 (on part-9)
     - run clean-2
   * - setup at SS, sign-off (ps)
     - +32.1
     - +15.4
   * - hold at FF, sign-off (ps)
     - +6.6
     - +8.3
   * - port skew at SS (ps, limit 47.05)
     - 31.1
     - 16.2
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.21%, 1.27%
     - 1.21%, 1.27%
   * - power at TT (mW)
     - 329.2
     - 329.2
   * - spine cells, routed without taps
     - 23,656
     - 24,022
   * - verdict
     - FAIL (levels, record)
     - PASS

The worst setup path ends at the pool capture register, from ``u_part0``'s ``pool_valid`` pin. Run top-7 read +32.1 ps at sign-off, and the paths behind the 16.7 ps difference were not compared.

Own checks and flat timing
--------------------------

Every own check of ``make own-checks`` passed with its fault test. The scan shift delivered a pattern through all 27 chains (5 of 832 flops per partition, 5 of 773, 1 of 774 and 1 of 81 in the spine) with every SRAM chip enable held at 0, the four-state check found no unknown control output after reset on the RTL and both netlists, and the clock report held the partition's port registers within 29.6 ps and the top's within 24.2 ps of the mean at SS. The floorplan check of the final databases held every target but one:

.. code-block:: text

   PASS  core 142.992 x 206.820 um, aspect 1.45
   FAIL  utilisation 58.1% is more than 2 points from 56%
   PASS  SLVT 2.2% of 35872 cells (limit 35%)
   PASS  1673 signal pins on the east edge (M4 956, M6 717), on track in R0, MY, MX and R180
   PASS  5 chains, the longest 832 flops (limit 1000), 4160 scan flops
   PASS  west channel between the pairs 9.888 um (limit 10 um)
   PASS  304 E2 registers south of the crossbar band, the northmost at y 123.120 um

The utilisation target is the floorplan's, and the placed partition reads 56.4% in CI (commit d40fad9). The final database adds the clock tree and the repair and hold buffers, which take it to 58.1% inside the same outline. The miss stands in ``signoff/pending``, and ``make signoff`` ended with ``signoff: failed: check-floorplan-final`` for it.

Flat timing across both levels, with the extracted netlists of this run, met setup and hold at SS and FF in both modes for every stream and bank pair. Slack in ps, func mode (the shift mode has the same hold figures and at least 9,065 ps of setup):

.. code-block:: text

   stream bank  setup ss (ps)        setup ff (ps)        hold ss (ps)         hold ff (ps)
   0      0-3   6.6 E5-E6            434.6 E4-E5          39.3 sideband        10.3 sideband
   1      0-3   6.6 E5-E6            433.7 sideband       23.2 sideband        9.5 sideband
   2      0-3   6.6 E5-E6            419.7 sideband       32.7 sideband        11.3 sideband
   3      0-3   6.6 E5-E6            395.6 sideband       30.8 sideband        12.7 sideband
   far pair     6.6                  395.6                23.2                 9.5
   whole slice setup ss: 5.2 ps     whole slice setup ff: 225.7 ps
   whole slice hold ss: 15.4 ps     whole slice hold ff: 6.2 ps
   flat timing func: no negative slack
   flat timing shift: no negative slack

The four banks of one stream give the same figures in this run, so the table joins them (the flat timing log lists all 16 pairs). The port paths count from the top's own reference register, ``u_pool_output.out_data[752]$_DFF_P_/CLK`` (mean of the top's registers 511.0 ps at SS and 310.7 ps at FF). The static IR split of the top's worst paths (``make ir-split``) reads M8 4.21 and M7 3.47 of the 8.47 mV on VDD, and M8 7.25 of the 8.81 mV on VSS.

The run took 3 hours 36 minutes (11:40 to 15:16).

Hand-off
--------

``make handoff`` on this build wrote 24 files, among them the slice's new LEF abstract, and ``make handoff-timing`` checked them against the manifest, held the GDS to the frozen outline and ran flat timing on the delivered netlists, SPEF and SDC with the same figures as above:

.. code-block:: text

   gds_outline: PASS  egs_top: drawn extent (0.000, 0.000) to (368.928, 427.140) um, 368.928 x 427.140 um,
                157584 um2 against 368.928 x 428.220 um and 157983 um2
   flat timing func: no negative slack
   flat timing shift: no negative slack
   handoff-timing-fault: the check fails on the damaged input, as it must

The delivered files are byte copies of the ones that sign-off and ``make own-checks`` read in the build. The first 16 digits of their SHA-256, from the build and from the manifest:

.. code-block:: text

   egs_top.v              5a811acd1aafa507  5a811acd1aafa507
   egs_part.v             6bf034d85c83436e  6bf034d85c83436e
   egs_top_ss.spef        d44d5fe0fc536fab  d44d5fe0fc536fab
   egs_top_ff.spef        fbdffeaea78d20be  fbdffeaea78d20be
   egs_part_ss.spef       8a85075c356b153e  8a85075c356b153e
   egs_part_ff.spef       3dbed7aa62f2a99a  3dbed7aa62f2a99a
   egs_top.gds            70f3c25d2086b336  70f3c25d2086b336
   egs_part_ss.lib        23662fd9b1119f98  23662fd9b1119f98
   egs_part_ff_early.lib  e8150a282dc12762  e8150a282dc12762
   egs_top_func.sdc       d62f7b101d29f70f  d62f7b101d29f70f

The manifest names commit e50ab09 with a dirty tree, because the regenerated floorplan and budget tables were not yet committed when the hand-off was made. Those two documents are the only files that differed.
