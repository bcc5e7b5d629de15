Run part-8: the partition after the queue change
===============================================

The queue's next value in ``egs_lane.sv`` now goes through a packed wire (runs/four_state_rtl.rst), so synthesis gave a different netlist and the partition was rebuilt from synthesis with this session's flow: per-level stamps, a hold target of 12 ps for the threshold swaps (was 8), the resizing round after the swaps, and early views. The first global route ended with one overflowing M3 edge after the incremental reroute of the repaired nets:

.. code-block:: text

   M3              590357        241052           40.83%             0 /  1 /  1
   [ERROR FLW-0080] global route ends with 1 overflowing edges

The stage now runs a full route with congestion rounds when the incremental one overflows, and the second attempt ended with none.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold (ps)
     - other
   * - global route
     - +5.6
     - +10.1
     - 0 overflow
   * - detailed route, extracted, before the ECO
     - -16.5
     - +4.1
     - 0 router violations, 0 antenna nets
   * - threshold swaps (43)
     - +0.4
     - +8.8
     -
   * - resizing round (25 cells, 0 misses before or after)
     - +0.7
     - +7.0
     - incremental detailed route, 20 minutes on 8 threads
   * - final
     - +0.7
     - +7.0
     - 31,289 cells with 4,717 taps, SLVT 3.4%, 58% utilization

The database was copied before a later step of the same build replaced the placement it stood on, so run part-8 has no matching stage stamps (runs/build_stamps.rst). Its sign-off ran on the copy, with a configuration that differs from ``signoff/egs_part.toml`` only in the three file paths:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.000185 ns (at least 0), u_lane.shown_select[2]$_DFF_P_/QN to pool_data[6]
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.055641 ns (at most 0.04705), u_bank.rd_row[164]$_DFF_P_/CLK at 0.2395, mean 0.2951
   SIGNOFF FAIL part8_signoff (not signed off): 26 passed; failed: slack, clocks, record

Every other check passed, among them equivalence, gate-level simulation, LVS, DRC, IR drop, electrical, mutants and the outline goal. The setup miss is 0.2 ps, where the flow's own extraction read +0.7 ps, so the swaps now aim 5 ps above zero for setup as well (``ECO_SETUP_TARGET_PS``). The port register was 55.6 ps ahead of the mean, where run part-7's worst was 41.8 ps. The tree stage now delays any port register more than 35 ps ahead of the mean at SS (``delay_early_port_registers``). Both fixes come into effect with the next build of the partition, which has not been run.
