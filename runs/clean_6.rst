Run clean-6: make signoff with every port of the partition buffered at the port
===============================================================================

Run clean-6 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ece5113 with an empty ``build/``, at the defaults of 8 threads and 6 sign-off jobs. It started at 05:55 and ended at 08:50 (2 hours 55 minutes) with:

.. code-block:: text

   SIGNOFF PASS egs_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: no step failed

Every step of ``make signoff`` passed: both levels' sign-off, every own check with its fault test, flat timing in both modes, the final floorplan check of both levels and ``ir-split`` with its fault test. ``lock`` is not applicable in a clone outside the project's folder, since the specification's lock is not beside it.

Against run clean-4b it carries the three changes of run clean-5 (``clean_5.rst``): the partition's input and output port buffers sit next to their ports, its repair stages size the outputs for 25 fF, and a register clock wire over 50 ps at SS gets a buffer half way.

Partition
---------

The partition's stages repeated the trial of commit ece5113 to global route (setup -1.0 ps at the 25 fF repair load, hold +14.2 ps, no overflow). The tree step split the one long clock wire:

.. code-block:: text

   clock pin u_lane.last_e8$_DFF_P_/CLK: 70.2 ps at SS, 84.0 um from its driver clkbuf_2_3_0_u_lane.input_clk
   long clock wires: 1 register clock pins over 50 ps at SS given a buffer half way
   Restitched 4160 flops on core_clk by clock leaf (516 leaves) into chains of 832, 832, 832, 832, 832:
     3640 of 4155 links inside one leaf, 10 unloaded buffers removed
   egs_part ECO: 24 threshold swaps; setup -15.1 to -401.5 ps, hold 4.6 to 13.2 ps with extracted parasitics
   egs_part resizing round: 23 cells new or resized, 1 threshold swaps after routing; slew, capacitance
     and fanout misses 0 to 0; setup 5.4 to 5.8 ps, hold 13.2 to 13.3 ps with extracted parasitics
   egs_part after final: 1080 output ports, port to driver median 3.5 um, largest 12.8 um, 0 over 20 um
   egs_part after final: 578 input ports, port to farthest cell median 3.7 um, largest 10.9 um, 0 over 20 um

(The -401.5 ps is the stale figure of the swap stage's timer that ``part_hold_cells.rst`` explains; the resizing round's new session reads +5.4 ps.) The detailed route ended with 0 violations and the incremental route of the resizing round completed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.005776 ns (at least 0), u_lane.operand_select[0]$_DFF_P_/QN to u_lane.g_set[0].sum[574]$_DFF_P_/D
           output_setup/func/SS: 0.013027 ns, u_lane.g_set[2].sum[549]$_DFF_P_/QN to pool_data[549]
           hold/func/FF: 0.0133 ns (at least 0), u_lane.g_set[2].sum[556]$_DFF_P_/QN to u_lane.product_e9[326]$_DFF_P_/SI
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/core_clk: 0.033836 ns (at most 0.04705); 0 of 3333 port registers over
           slew/func/TT: 37.319 ps (at most 60), u_lane.g_set[2].sum[452]$_DFF_P_/CLK; 0 of 4160 pins over
   PASS  ir           drop/VDD: 0.952 % (at most 1), drop/VSS: 0.85857 %
   PASS  electrical   slew/func/SS: 0 pins over; worst place5377/A 0.2554 ns (at most 0.32)
   PASS  mutants      28 of 30 caught (2 others proved equivalent), control 20 of 20
   PASS  power        78.24 mW (TT, workload)
   SIGNOFF PASS egs_part: 27 passed

The partition's setup margin is thinner than run clean-4's (+5.8 ps against +9.2 ps, on the E10 accumulate), and its VDD drop is closer to the limit (0.95% against 0.85%, at a clock buffer).

Top
---

.. code-block:: text

   egs_top after groute: worst setup slack 29.1 ps, worst hold slack 14.2 ps, 0 overflow (28.49% of the resources)
   [INFO DRT-0199]   Number of violations = 0.
   egs_top ECO: 16 threshold swaps; setup 21.4 to 21.4 ps, hold -2.1 to 6.6 ps with extracted parasitics
   egs_top resizing round: 95 cells new or resized, 0 threshold swaps after routing; slew, capacitance
     and fanout misses 10 to 0; setup 21.4 to 22.1 ps, hold 6.6 to 6.6 ps with extracted parasitics
   resize: the incremental route completed in the first session; nothing to route again

.. code-block:: text

   PASS  slack        30 of 30 items passed
           setup/func/SS: 0.022139 ns (at least 0), u_part1/pool_valid to u_pool_output.capture_data[558]$_DFF_P_/D
           hold/func/FF: 0.007105 ns (at least 0), idx_data[95] to u_ingress.e0_index[95]$_DFF_P_/D
           setup/shift/SS: 0.47954 ns, u_ahb_core.response_in_reset$_SDFFE_PN0P_/QN to u_ahb_slave.ahb_hrdata[14]$_SDFF_PP0_/D
   PASS  clocks       port_skew/func/SS/core_clk: 0.02854 ns (at most 0.04705); slew/func/TT: 50.432 ps (at most 60)
   PASS  ir           drop/VDD: 1.2101 % (at most 2), drop/VSS: 1.2656 %
   PASS  electrical   slew/func/SS: 0 pins over; worst place6229/A 0.2946 ns (at most 0.32)
   PASS  mutants      27 of 30 caught, control 20 of 20
   PASS  power        328.4 mW (TT, workload)
   PASS  routing, drc, lvs, equiv, gatesim, bench (4.0 lookups per cycle, 8 cycles for every pair), coverage
   SIGNOFF PASS egs_top: 28 passed

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF of both levels, propagated clocks, port paths timed from the top's reference register (``u_pool_output.capture_data[700]$_DFF_P_/CLK``, mean of the top's registers 512.6 ps at SS and 311.2 ps at FF):

.. code-block:: text

   mode   pairs (setup SS / hold FF, worst pair)   far pair (setup SS / hold FF)   whole slice (setup SS / hold FF)   slew violators SS / FF
   func   +36.2 / +8.0                             +36.2 / +8.0                    +5.8 / +6.6                        0 / 0 (worst 294.6 ps)
   shift  +9,095.2 / +8.0                          +9,095.2 / +8.0                 +479.5 / +6.6                      0 / 0

Every one of the 16 stream and bank pairs and the far pair has positive setup and hold slack at SS and FF in both modes, and so has the whole slice; the log lists all 16 pairs. The six slew violators that run clean-4b read on partition output nets are gone: with the output buffers at the ports, the worst flat slew is 294.6 ps at SS, on a top buffer input.

Own checks
----------

- scan shift through all 27 chains (5 of 832 per partition; the spine's from 81 to 832) and the scan-in loads; four-state on the RTL and the synthesised netlists of both levels; the clock report (partition port registers within 33.8 ps, top within 28.5 ps of the mean at SS, bound 47.0); channels 9.888 um on both sides; R11 (304 E2 registers south of the crossbar band) and m16 (nearest top M6 strap 2.184 um from a partition M6 pin); each with its fault test.
- Final floorplan check of both levels: partition utilisation 58.0% (target 56%, 2-point tolerance), aspect 1.45, SLVT 4.2% of 32,974 cells, 1,673 pins on track in R0, MY, MX and R180, 5 chains of at most 832 flops.
- ``ir-split``: VDD 8.47 mV (M8 4.21, M7 3.47, V6 0.49 mV), VSS 8.81 mV (M8 7.25, V6 0.95 mV); its fault test failed on the damaged file as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-4 (4b for flat timing)
     - run clean-6
   * - partition setup at SS / hold at FF (ps)
     - +9.2 / +12.9
     - +5.8 / +13.3
   * - partition port skew at SS (ps, limit 47.05)
     - 32.8
     - 33.8
   * - partition IR drop, VDD and VSS (limit 1.0%)
     - 0.85%, 0.93%
     - 0.95%, 0.86%
   * - partition cells, routed without taps
     - 23,644
     - 23,540
   * - partition final utilisation
     - 57.5%
     - 58.0%
   * - top setup at SS / hold at FF (ps)
     - +24.9 / +8.4 (4b)
     - +22.1 / +7.1
   * - top port skew at SS (ps)
     - 38.2
     - 28.5
   * - top IR drop, VDD and VSS (limit 2.0%)
     - 1.20%, 1.26%
     - 1.21%, 1.27%
   * - slice power at TT (mW)
     - 327.5
     - 328.4
   * - spine cells, routed without taps
     - 24,149 (4b)
     - 23,477
   * - flat whole slice, setup SS / hold FF (ps)
     - +9.2 / +8.4 (4b)
     - +5.8 / +6.6
   * - flat slew violators at SS
     - 6 (4b)
     - 0
   * - verdicts
     - PASS, PASS
     - PASS, PASS

After the run, ``make handoff`` and ``make handoff-timing`` ran on this build at commit ece5113 (the manifest records a clean tree), and ``make budget-table RUN=clean-6`` and ``make floorplan-note`` regenerated the budget and floorplan tables of the integration notes.

Noticed
-------

- The top's grid of this run has 15 VDD straps on M5 against 69 VSS straps (floorplan note, Top power grid). Run clean-4's top had 69 of each: the 54 short VDD segments in the channels between the north and south pairs (y 211.9 to 217.6 um, x up to 141.3 um from each die edge) are missing from ``3_pdn.odb`` on, while the VSS segments stayed. The partition's abstract obstruction of this run reaches y 207.644 um and 0.211 um (run clean-4: 207.383 and 0.241), about 0.26 um closer to its top edge, where the port buffers now sit, and the power grid generator left no VDD segment in the narrowed gap; its log gives no warning. Sign-off's ``grid`` check passed and the ``ir`` check read the worst VDD node of the 655 in those channels at 0.698246 V (1.75 mV, 0.25%, at ``FILLER_798_2666``, 144.450, 216.270 um), since the channel's M2 rails are fed from the spine's straps. It was read after the run and not changed.

  Read again later on the databases of runs clean-4 and clean-6: the channels between the north and south pairs hold no rows and no cells (0 instances in ``6_final.odb``, rows start at x 146.340 um), so the missing shapes fed no cell. Besides the M5 segments, the channel parts of the M6 VDD strap at y 217.293 to 217.581 um are missing; the strap remains over the spine (x 146.664 to 222.384 um). Its top edge lies 1.039 um from the north copies' obstruction at y 218.620 um (run clean-4: 1.300 um from 218.881 um), inside the partition grid's halo of 1.0 um plus spacing, and the M5 VDD segments ended on it. A scratch run of the grid commands of ``flow/pdn_top.tcl`` on this run's ``2_floorplan.odb`` gave the same 15 VDD M5 shapes with the halo of 1.0 um and all 69 with a halo of 0.7 um, together with the whole M6 strap. The flow was not changed, since the shapes feed no cell.
- The top's own output ports are driven from buffers up to 147 um inside the die (median 109 um, run clean-4b; ``TOP_PORT_BUFFERS_AT_PORTS`` is 0). The chip times the slice flat from its netlists and SPEF, which hold that wire, so no view lumps it; it was left as it is.
- The swap stage's figure of the partition (setup -401.5 ps) is the stale timer figure that ``part_hold_cells.rst`` explains; the guard of ``flow/swaps.tcl`` compares each swap against the other check's worst slack of the round's start, not of the moment.
