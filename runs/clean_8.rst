Run clean-8: the release build of release 1.2
=============================================

Run clean-8 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit c090f8d with an empty ``build/``, at 8 threads and 6 sign-off jobs, with the specification's lock beside the clone. It started at 16:48 and ended at 19:47 (2 hours 59 minutes) with:

.. code-block:: text

   SIGNOFF PASS egs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: own-checks

The one failed step was the fault test of the new grid count (``check-review-fault``): its expected lines held a comma, which make's ``call`` splits, so the shell stopped with ``Syntax error: Unterminated quoted string`` after the damaged grid had been written. Every other own check and fault test passed, and so did the final floorplan check of both levels and ``ir-split``. Commit c5155af removes the commas, and ``make check-review-fault`` then passed on this build at commit 33d2c21, which changes no stage input (``make -n`` lists no stage, and no stage stamp changed):

.. code-block:: text

   check-review-fault: the check fails on the damaged input, as it must     (E2 band)
   check-review-fault: the check fails on the damaged input, as it must     (M6 strap against a pin)
   check-review-fault: the check fails on the damaged input, as it must     (grid straps by rail)

Against run clean-6 the build carries: a buffer next to every top port with the port loads derived in the top's SDC, a top grid without core straps below M8 in the channels and margins, the swap guard on current figures, the partition budgets moved where the routed top of run clean-6 showed a split that no longer held (``clean_7.rst``), and the partition's M5 straps every 2.7 um.

Partition
---------

.. code-block:: text

   egs_part after groute: worst setup slack 11.5 ps, worst hold slack 15.1 ps (M5 23.7% used, no overflow)
   egs_part ECO: 12 threshold swaps; setup -8.1 to 5.1 ps, hold 5.3 to 12.8 ps with extracted parasitics
   egs_part resizing round: 19 cells new or resized, 2 threshold swaps after routing; slew, capacitance
     and fanout misses 1 to 0; setup 5.1 to 4.4 ps, hold 12.8 to 12.8 ps with extracted parasitics

   PASS  slack   setup/func/SS: 0.005566 ns, u_lane.operand_select[2]$_DFF_P_/QN to u_lane.g_set[2].sum[646]$_DFF_P_/D
                 output_setup/func/SS: 0.01524 ns, u_lane.shown_select[2]$_DFF_P_/QN to pool_data[7]
                 hold/func/FF: 0.012826 ns; output_hold/func/FF: 0.016645 ns to pool_data[433]
   PASS  ir      drop/VDD: 0.51786 % (at most 1), 3.62 mV at clkbuf_2_2_0_u_lane.product_clk
                 drop/VSS: 0.396 %, 2.77 mV
   PASS  clocks  port_skew/func/SS/core_clk: 0.028175 ns (at most 0.04705); slew/func/TT: 34.268 ps
   SIGNOFF PASS egs_part: 28 passed

The worst VDD drop sits at the same clock buffer as in run clean-7 and fell from 7.17 to 3.62 mV with the M5 straps at 2.7 um. The ECO stage's summary now gives the timer's figure after its swaps (+5.1 ps), which is where the resizing round starts.

Top
---

.. code-block:: text

   egs_top after groute: worst setup slack 21.9 ps, worst hold slack 14.2 ps, no overflow
   [INFO DRT-0199]   Number of violations = 0.
   egs_top ECO: 13 threshold swaps; setup 13.2 to 13.2 ps, hold -3.5 to 4.6 ps with extracted parasitics
   egs_top resizing round: 62 cells new or resized, 0 threshold swaps after routing; slew, capacitance
     and fanout misses 26 to 0; setup 13.2 to 14.1 ps, hold 4.6 to 5.4 ps with extracted parasitics
   egs_top after final: 849 output ports, port to driver median 1.7 um, largest 4.5 um, 0 over 20 um
   egs_top after final: 482 input ports, port to farthest cell median 3.7 um, largest 7.2 um, 0 over 20 um

   PASS  slack   setup/func/SS: 0.014062 ns, u_sideband.info_line[440]$_DFF_P_/QN to u_crossbar.g_lane[0].row_q[109]$_SDFF_PN0_/D
                 hold/func/FF: 0.00578 ns, idx_data[89] to u_ingress.e0_index[89]$_DFF_P_/D
                 setup/shift/SS: 0.51236 ns
   PASS  ir      drop/VDD: 1.2119 % (at most 2), drop/VSS: 1.2679 %
   PASS  clocks  port_skew/func/SS/core_clk: 0.019454 ns; slew/func/TT: 27.405 ps
   PASS  electrical  slew/func/SS: 0 pins over; worst place6294/A 0.2681 ns (at most 0.32)
   SIGNOFF PASS egs_top: 29 passed

In run clean-6 the top's output ports were driven from buffers up to 158.5 um inside the die (median 109.6 um). The top's floorplan check now counts the grid's straps by rail, layer and region. Every region holds both rails alike, and no strap below M8 is left in a channel or margin:

.. code-block:: text

     M5  spine              VDD   15  VSS   15
     M6  spine              VDD   79  VSS   79
     M7  spine              VDD    4  VSS    4
     M9  east channel       VDD   21  VSS   20
   PASS  grid straps of both rails agree by layer and region, none below M8 in the channels and margins

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and SPEF, with propagated clocks. The edge columns give the worst slack of the segments that cross the partition edge: into the partition at E2-E3 and E7-E8, out of it at E6-E7.

.. code-block:: text

   stream bank      into setup ss  into setup ff  into hold ss   into hold ff   out setup ss out setup ff out hold ss  out hold ff
   0      0         380.8 E2-E3    634.3 E2-E3    126.3 E7-E8    37.2 E7-E8     332.4        589.9        220.7        119.2
   0      3    far  200.3 E2-E3    497.5 E2-E3    126.3 E7-E8    37.2 E7-E8     307.6        583.5        223.1        119.4
   3      2    far  231.7 E2-E3    526.2 E2-E3    177.0 E7-E8    68.5 E7-E8     139.2        480.7        239.7        138.3
   far pair         200.3 E2-E3    497.5 E2-E3    126.3 E7-E8    37.2 E7-E8     139.2        480.7        151.7        77.7

.. list-table::
   :header-rows: 1

   * - mode
     - pairs, setup SS / hold FF (worst pair)
     - far pair, setup SS / hold FF
     - far pair across the edge, setup SS into / out
     - whole slice, setup SS / hold FF
     - slew violators SS / FF
   * - ``func``
     - +11.7 (E5-E6) / +8.7
     - +11.7 / +8.7
     - +200.3 / +139.2
     - +5.6 / +5.2
     - 0 / 0 (worst 268.1 ps)
   * - ``shift``
     - +9,070.7 / +8.7
     - +9,070.7 / +8.7
     - +9,259.3 / +9,198.2
     - +512.4 / +5.2
     - 0 / 0

The log lists all 16 pairs in both tables. The far pair's own round trip keeps +200.3 ps into ``u_part3`` and +139.2 ps out of bank 2 to lane 3 at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-6
     - run clean-8
   * - partition setup at SS / hold at FF (ps)
     - +5.8 / +13.3
     - +5.6 / +12.8
   * - partition IR drop, VDD and VSS (limit 1.0%)
     - 0.95%, 0.86%
     - 0.52%, 0.40%
   * - partition utilisation, final
     - 58.0%
     - 58.0%
   * - partition cells, routed without taps
     - 23,540
     - 23,493
   * - top setup at SS / hold at FF (ps)
     - +22.1 / +7.1
     - +14.1 / +5.8
   * - top port skew at SS (ps, limit 47.05)
     - 28.5
     - 19.5
   * - top IR drop, VDD and VSS (limit 2.0%)
     - 1.21%, 1.27%
     - 1.21%, 1.27%
   * - top output port to driver, largest (um)
     - 158.5
     - 4.5
   * - spine cells, routed without taps
     - 23,477
     - 23,944
   * - slice power at TT (mW)
     - 328.4
     - 328.9
   * - flat whole slice, setup SS / hold FF (ps)
     - +5.8 / +6.6
     - +5.6 / +5.2
   * - verdicts
     - PASS, PASS
     - PASS, PASS

Noticed
-------

- The top's hold at FF is thinner than in run clean-6 (+5.8 ps against +7.1 ps in sign-off, +5.2 ps flat), on the index inputs (``idx_data[89]`` into its capture register). The cause was not read.
- The partition's setup margin stays thin (+5.6 ps at SS, on the E10 accumulate).
- The top's ECO left one hold endpoint that no swap could lift (hold +4.6 ps against its 8 ps target); the resizing round took it to +5.4 ps.
